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
