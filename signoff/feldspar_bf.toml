# Feldspar-BF sign-off configuration

include = "signoff/feldspar_bf.limits.toml"
name = "feldspar_bf-$rev"
design = "design.json"

[vars]
rev = "base"

[files]
synth = "build/$rev/synth/synth.v"
def = "build/$rev/final/feldspar_bf.def"
gds = "build/$rev/final/feldspar_bf.gds"

# Feed points where the top's TopMetal2 straps cross the block's TopMetal1 straps (flow/power_sources.py)
[power]
workload = "test=workload"
# 144 crossings of 24 straps
sources.VDD = [
  ["TopMetal1", 81.520, 50.0],
  ["TopMetal1", 81.520, 250.0],
  ["TopMetal1", 81.520, 450.0],
  ["TopMetal1", 81.520, 650.0],
  ["TopMetal1", 81.520, 850.0],
  ["TopMetal1", 81.520, 1050.0],
  ["TopMetal1", 157.120, 50.0],
  ["TopMetal1", 157.120, 250.0],
  ["TopMetal1", 157.120, 450.0],
  ["TopMetal1", 157.120, 650.0],
  ["TopMetal1", 157.120, 850.0],
  ["TopMetal1", 157.120, 1050.0],
  ["TopMetal1", 232.720, 50.0],
  ["TopMetal1", 232.720, 250.0],
  ["TopMetal1", 232.720, 450.0],
  ["TopMetal1", 232.720, 650.0],
  ["TopMetal1", 232.720, 850.0],
  ["TopMetal1", 232.720, 1050.0],
  ["TopMetal1", 308.320, 50.0],
  ["TopMetal1", 308.320, 250.0],
  ["TopMetal1", 308.320, 450.0],
  ["TopMetal1", 308.320, 650.0],
  ["TopMetal1", 308.320, 850.0],
  ["TopMetal1", 308.320, 1050.0],
  ["TopMetal1", 383.920, 50.0],
  ["TopMetal1", 383.920, 250.0],
  ["TopMetal1", 383.920, 450.0],
  ["TopMetal1", 383.920, 650.0],
  ["TopMetal1", 383.920, 850.0],
  ["TopMetal1", 383.920, 1050.0],
  ["TopMetal1", 459.520, 50.0],
  ["TopMetal1", 459.520, 250.0],
  ["TopMetal1", 459.520, 450.0],
  ["TopMetal1", 459.520, 650.0],
  ["TopMetal1", 459.520, 850.0],
  ["TopMetal1", 459.520, 1050.0],
  ["TopMetal1", 535.120, 50.0],
  ["TopMetal1", 535.120, 250.0],
  ["TopMetal1", 535.120, 450.0],
  ["TopMetal1", 535.120, 650.0],
  ["TopMetal1", 535.120, 850.0],
  ["TopMetal1", 535.120, 1050.0],
  ["TopMetal1", 610.720, 50.0],
  ["TopMetal1", 610.720, 250.0],
  ["TopMetal1", 610.720, 450.0],
  ["TopMetal1", 610.720, 650.0],
  ["TopMetal1", 610.720, 850.0],
  ["TopMetal1", 610.720, 1050.0],
  ["TopMetal1", 686.320, 50.0],
  ["TopMetal1", 686.320, 250.0],
  ["TopMetal1", 686.320, 450.0],
  ["TopMetal1", 686.320, 650.0],
  ["TopMetal1", 686.320, 850.0],
  ["TopMetal1", 686.320, 1050.0],
  ["TopMetal1", 761.920, 50.0],
  ["TopMetal1", 761.920, 250.0],
  ["TopMetal1", 761.920, 450.0],
  ["TopMetal1", 761.920, 650.0],
  ["TopMetal1", 761.920, 850.0],
  ["TopMetal1", 761.920, 1050.0],
  ["TopMetal1", 837.520, 50.0],
  ["TopMetal1", 837.520, 250.0],
  ["TopMetal1", 837.520, 450.0],
  ["TopMetal1", 837.520, 650.0],
  ["TopMetal1", 837.520, 850.0],
  ["TopMetal1", 837.520, 1050.0],
  ["TopMetal1", 913.120, 50.0],
  ["TopMetal1", 913.120, 250.0],
  ["TopMetal1", 913.120, 450.0],
  ["TopMetal1", 913.120, 650.0],
  ["TopMetal1", 913.120, 850.0],
  ["TopMetal1", 913.120, 1050.0],
  ["TopMetal1", 988.720, 50.0],
  ["TopMetal1", 988.720, 250.0],
  ["TopMetal1", 988.720, 450.0],
  ["TopMetal1", 988.720, 650.0],
  ["TopMetal1", 988.720, 850.0],
  ["TopMetal1", 988.720, 1050.0],
  ["TopMetal1", 1064.320, 50.0],
  ["TopMetal1", 1064.320, 250.0],
  ["TopMetal1", 1064.320, 450.0],
  ["TopMetal1", 1064.320, 650.0],
  ["TopMetal1", 1064.320, 850.0],
  ["TopMetal1", 1064.320, 1050.0],
  ["TopMetal1", 1139.920, 50.0],
  ["TopMetal1", 1139.920, 250.0],
  ["TopMetal1", 1139.920, 450.0],
  ["TopMetal1", 1139.920, 650.0],
  ["TopMetal1", 1139.920, 850.0],
  ["TopMetal1", 1139.920, 1050.0],
  ["TopMetal1", 1215.520, 50.0],
  ["TopMetal1", 1215.520, 250.0],
  ["TopMetal1", 1215.520, 450.0],
  ["TopMetal1", 1215.520, 650.0],
  ["TopMetal1", 1215.520, 850.0],
  ["TopMetal1", 1215.520, 1050.0],
  ["TopMetal1", 1291.120, 50.0],
  ["TopMetal1", 1291.120, 250.0],
  ["TopMetal1", 1291.120, 450.0],
  ["TopMetal1", 1291.120, 650.0],
  ["TopMetal1", 1291.120, 850.0],
  ["TopMetal1", 1291.120, 1050.0],
  ["TopMetal1", 1366.720, 50.0],
  ["TopMetal1", 1366.720, 250.0],
  ["TopMetal1", 1366.720, 450.0],
  ["TopMetal1", 1366.720, 650.0],
  ["TopMetal1", 1366.720, 850.0],
  ["TopMetal1", 1366.720, 1050.0],
  ["TopMetal1", 1442.320, 50.0],
  ["TopMetal1", 1442.320, 250.0],
  ["TopMetal1", 1442.320, 450.0],
  ["TopMetal1", 1442.320, 650.0],
  ["TopMetal1", 1442.320, 850.0],
  ["TopMetal1", 1442.320, 1050.0],
  ["TopMetal1", 1517.920, 50.0],
  ["TopMetal1", 1517.920, 250.0],
  ["TopMetal1", 1517.920, 450.0],
  ["TopMetal1", 1517.920, 650.0],
  ["TopMetal1", 1517.920, 850.0],
  ["TopMetal1", 1517.920, 1050.0],
  ["TopMetal1", 1593.520, 50.0],
  ["TopMetal1", 1593.520, 250.0],
  ["TopMetal1", 1593.520, 450.0],
  ["TopMetal1", 1593.520, 650.0],
  ["TopMetal1", 1593.520, 850.0],
  ["TopMetal1", 1593.520, 1050.0],
  ["TopMetal1", 1669.120, 50.0],
  ["TopMetal1", 1669.120, 250.0],
  ["TopMetal1", 1669.120, 450.0],
  ["TopMetal1", 1669.120, 650.0],
  ["TopMetal1", 1669.120, 850.0],
  ["TopMetal1", 1669.120, 1050.0],
  ["TopMetal1", 1744.720, 50.0],
  ["TopMetal1", 1744.720, 250.0],
  ["TopMetal1", 1744.720, 450.0],
  ["TopMetal1", 1744.720, 650.0],
  ["TopMetal1", 1744.720, 850.0],
  ["TopMetal1", 1744.720, 1050.0],
  ["TopMetal1", 1820.320, 50.0],
  ["TopMetal1", 1820.320, 250.0],
  ["TopMetal1", 1820.320, 450.0],
  ["TopMetal1", 1820.320, 650.0],
  ["TopMetal1", 1820.320, 850.0],
  ["TopMetal1", 1820.320, 1050.0],
]
# 150 crossings of 25 straps
sources.VSS = [
  ["TopMetal1", 43.720, 150.0],
  ["TopMetal1", 43.720, 350.0],
  ["TopMetal1", 43.720, 550.0],
  ["TopMetal1", 43.720, 750.0],
  ["TopMetal1", 43.720, 950.0],
  ["TopMetal1", 43.720, 1150.0],
  ["TopMetal1", 119.320, 150.0],
  ["TopMetal1", 119.320, 350.0],
  ["TopMetal1", 119.320, 550.0],
  ["TopMetal1", 119.320, 750.0],
  ["TopMetal1", 119.320, 950.0],
  ["TopMetal1", 119.320, 1150.0],
  ["TopMetal1", 194.920, 150.0],
  ["TopMetal1", 194.920, 350.0],
  ["TopMetal1", 194.920, 550.0],
  ["TopMetal1", 194.920, 750.0],
  ["TopMetal1", 194.920, 950.0],
  ["TopMetal1", 194.920, 1150.0],
  ["TopMetal1", 270.520, 150.0],
  ["TopMetal1", 270.520, 350.0],
  ["TopMetal1", 270.520, 550.0],
  ["TopMetal1", 270.520, 750.0],
  ["TopMetal1", 270.520, 950.0],
  ["TopMetal1", 270.520, 1150.0],
  ["TopMetal1", 346.120, 150.0],
  ["TopMetal1", 346.120, 350.0],
  ["TopMetal1", 346.120, 550.0],
  ["TopMetal1", 346.120, 750.0],
  ["TopMetal1", 346.120, 950.0],
  ["TopMetal1", 346.120, 1150.0],
  ["TopMetal1", 421.720, 150.0],
  ["TopMetal1", 421.720, 350.0],
  ["TopMetal1", 421.720, 550.0],
  ["TopMetal1", 421.720, 750.0],
  ["TopMetal1", 421.720, 950.0],
  ["TopMetal1", 421.720, 1150.0],
  ["TopMetal1", 497.320, 150.0],
  ["TopMetal1", 497.320, 350.0],
  ["TopMetal1", 497.320, 550.0],
  ["TopMetal1", 497.320, 750.0],
  ["TopMetal1", 497.320, 950.0],
  ["TopMetal1", 497.320, 1150.0],
  ["TopMetal1", 572.920, 150.0],
  ["TopMetal1", 572.920, 350.0],
  ["TopMetal1", 572.920, 550.0],
  ["TopMetal1", 572.920, 750.0],
  ["TopMetal1", 572.920, 950.0],
  ["TopMetal1", 572.920, 1150.0],
  ["TopMetal1", 648.520, 150.0],
  ["TopMetal1", 648.520, 350.0],
  ["TopMetal1", 648.520, 550.0],
  ["TopMetal1", 648.520, 750.0],
  ["TopMetal1", 648.520, 950.0],
  ["TopMetal1", 648.520, 1150.0],
  ["TopMetal1", 724.120, 150.0],
  ["TopMetal1", 724.120, 350.0],
  ["TopMetal1", 724.120, 550.0],
  ["TopMetal1", 724.120, 750.0],
  ["TopMetal1", 724.120, 950.0],
  ["TopMetal1", 724.120, 1150.0],
  ["TopMetal1", 799.720, 150.0],
  ["TopMetal1", 799.720, 350.0],
  ["TopMetal1", 799.720, 550.0],
  ["TopMetal1", 799.720, 750.0],
  ["TopMetal1", 799.720, 950.0],
  ["TopMetal1", 799.720, 1150.0],
  ["TopMetal1", 875.320, 150.0],
  ["TopMetal1", 875.320, 350.0],
  ["TopMetal1", 875.320, 550.0],
  ["TopMetal1", 875.320, 750.0],
  ["TopMetal1", 875.320, 950.0],
  ["TopMetal1", 875.320, 1150.0],
  ["TopMetal1", 950.920, 150.0],
  ["TopMetal1", 950.920, 350.0],
  ["TopMetal1", 950.920, 550.0],
  ["TopMetal1", 950.920, 750.0],
  ["TopMetal1", 950.920, 950.0],
  ["TopMetal1", 950.920, 1150.0],
  ["TopMetal1", 1026.520, 150.0],
  ["TopMetal1", 1026.520, 350.0],
  ["TopMetal1", 1026.520, 550.0],
  ["TopMetal1", 1026.520, 750.0],
  ["TopMetal1", 1026.520, 950.0],
  ["TopMetal1", 1026.520, 1150.0],
  ["TopMetal1", 1102.120, 150.0],
  ["TopMetal1", 1102.120, 350.0],
  ["TopMetal1", 1102.120, 550.0],
  ["TopMetal1", 1102.120, 750.0],
  ["TopMetal1", 1102.120, 950.0],
  ["TopMetal1", 1102.120, 1150.0],
  ["TopMetal1", 1177.720, 150.0],
  ["TopMetal1", 1177.720, 350.0],
  ["TopMetal1", 1177.720, 550.0],
  ["TopMetal1", 1177.720, 750.0],
  ["TopMetal1", 1177.720, 950.0],
  ["TopMetal1", 1177.720, 1150.0],
  ["TopMetal1", 1253.320, 150.0],
  ["TopMetal1", 1253.320, 350.0],
  ["TopMetal1", 1253.320, 550.0],
  ["TopMetal1", 1253.320, 750.0],
  ["TopMetal1", 1253.320, 950.0],
  ["TopMetal1", 1253.320, 1150.0],
  ["TopMetal1", 1328.920, 150.0],
  ["TopMetal1", 1328.920, 350.0],
  ["TopMetal1", 1328.920, 550.0],
  ["TopMetal1", 1328.920, 750.0],
  ["TopMetal1", 1328.920, 950.0],
  ["TopMetal1", 1328.920, 1150.0],
  ["TopMetal1", 1404.520, 150.0],
  ["TopMetal1", 1404.520, 350.0],
  ["TopMetal1", 1404.520, 550.0],
  ["TopMetal1", 1404.520, 750.0],
  ["TopMetal1", 1404.520, 950.0],
  ["TopMetal1", 1404.520, 1150.0],
  ["TopMetal1", 1480.120, 150.0],
  ["TopMetal1", 1480.120, 350.0],
  ["TopMetal1", 1480.120, 550.0],
  ["TopMetal1", 1480.120, 750.0],
  ["TopMetal1", 1480.120, 950.0],
  ["TopMetal1", 1480.120, 1150.0],
  ["TopMetal1", 1555.720, 150.0],
  ["TopMetal1", 1555.720, 350.0],
  ["TopMetal1", 1555.720, 550.0],
  ["TopMetal1", 1555.720, 750.0],
  ["TopMetal1", 1555.720, 950.0],
  ["TopMetal1", 1555.720, 1150.0],
  ["TopMetal1", 1631.320, 150.0],
  ["TopMetal1", 1631.320, 350.0],
  ["TopMetal1", 1631.320, 550.0],
  ["TopMetal1", 1631.320, 750.0],
  ["TopMetal1", 1631.320, 950.0],
  ["TopMetal1", 1631.320, 1150.0],
  ["TopMetal1", 1706.920, 150.0],
  ["TopMetal1", 1706.920, 350.0],
  ["TopMetal1", 1706.920, 550.0],
  ["TopMetal1", 1706.920, 750.0],
  ["TopMetal1", 1706.920, 950.0],
  ["TopMetal1", 1706.920, 1150.0],
  ["TopMetal1", 1782.520, 150.0],
  ["TopMetal1", 1782.520, 350.0],
  ["TopMetal1", 1782.520, 550.0],
  ["TopMetal1", 1782.520, 750.0],
  ["TopMetal1", 1782.520, 950.0],
  ["TopMetal1", 1782.520, 1150.0],
  ["TopMetal1", 1858.120, 150.0],
  ["TopMetal1", 1858.120, 350.0],
  ["TopMetal1", 1858.120, 550.0],
  ["TopMetal1", 1858.120, 750.0],
  ["TopMetal1", 1858.120, 950.0],
  ["TopMetal1", 1858.120, 1150.0],
]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in layout"

# Reset release
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous assertion, released through reset_sync"

# Reset in test mode
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses reset_sync, and the tester holds rst_n steady through the shift"

# AHB request into the sample clock
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_slave.request"]
to = ["u_ahb.u_bridge.u_request_sync.stage1"]
reason = "four-phase request level, taken by u_ahb.u_bridge.u_request_sync"

# Acknowledge, busy and ready back into the AHB clock
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_bridge.acknowledge", "u_ahb.u_bridge.busy", "u_ahb.u_bridge.ready"]
to = ["u_ahb.u_slave.u_acknowledge_sync.stage1", "u_ahb.u_slave.u_busy_sync.stage1", "u_ahb.u_slave.u_ready_sync.stage1"]
reason = "levels of the four-phase handshake, taken by the slave's acknowledge, busy and ready synchronizers"

# Held request words
[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_slave.request_write", "u_ahb.u_slave.request_address", "u_ahb.u_slave.request_write_data"]
to = ["u_ahb.u_bridge.access_write", "u_ahb.u_bridge.access_address", "u_ahb.u_bridge.access_data"]
reason = "the slave loads them only as a request starts and holds them until it is acknowledged; the bridge copies them when the synchronized request is taken"

# Held read data
[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_bridge.read_data"]
to = ["u_ahb.u_slave.hrdata"]
reason = "the bridge holds the read word while it acknowledges; the slave loads hrdata once the synchronized acknowledge completes the transfer"

# AHB-Lite controls that the slave ignores
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hmastlock", "htrans[0]"]
reason = "the slave takes single transfers and treats NONSEQ like SEQ and IDLE like BUSY, so burst, protection, lock and htrans[0] change nothing"

# Coverage points that no legal input reaches
[[coverage.exclude]]
module = "fft_twiddle_table"
text = ["3'd6: {cos_value, sin_value} = {base_sin, -base_cos};", "default: {cos_value, sin_value} = {base_cos, -base_sin};"]
reason = "the twiddle exponent is at most 21 (p[2:0] = 7 times p4 + 2 p3 = 3), so octants 6 and 7 never occur"

[[coverage.exclude]]
module = "phase_table"
text = ["default: {cos_value, sin_value} = 30'd0;"]
reason = "the table index (b + 32) >> 6 is at most 128 because b is at most 8192, so no index selects the default"

[[coverage.exclude]]
module = "reset_sync"
text = ["assign sync_reset_n = test_mode ? reset_n : released;"]
reason = "test_mode is 0 in operation and 1 only for scan test, which the functional bench does not run"
