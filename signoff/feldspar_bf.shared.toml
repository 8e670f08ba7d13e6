# Feldspar-BF sign-off settings shared by every build: the released revisions, their ECOs and the 163.84 MHz grade

# Feed points where the top's TopMetal2 straps cross the block's TopMetal1 straps (flow/power_sources.py)
[power]
# 168 crossings of 24 straps
sources.VDD = [
  ["TopMetal1", 90.640, 50.0],
  ["TopMetal1", 90.640, 250.0],
  ["TopMetal1", 90.640, 450.0],
  ["TopMetal1", 90.640, 650.0],
  ["TopMetal1", 90.640, 850.0],
  ["TopMetal1", 90.640, 1050.0],
  ["TopMetal1", 90.640, 1250.0],
  ["TopMetal1", 166.240, 50.0],
  ["TopMetal1", 166.240, 250.0],
  ["TopMetal1", 166.240, 450.0],
  ["TopMetal1", 166.240, 650.0],
  ["TopMetal1", 166.240, 850.0],
  ["TopMetal1", 166.240, 1050.0],
  ["TopMetal1", 166.240, 1250.0],
  ["TopMetal1", 241.840, 50.0],
  ["TopMetal1", 241.840, 250.0],
  ["TopMetal1", 241.840, 450.0],
  ["TopMetal1", 241.840, 650.0],
  ["TopMetal1", 241.840, 850.0],
  ["TopMetal1", 241.840, 1050.0],
  ["TopMetal1", 241.840, 1250.0],
  ["TopMetal1", 317.440, 50.0],
  ["TopMetal1", 317.440, 250.0],
  ["TopMetal1", 317.440, 450.0],
  ["TopMetal1", 317.440, 650.0],
  ["TopMetal1", 317.440, 850.0],
  ["TopMetal1", 317.440, 1050.0],
  ["TopMetal1", 317.440, 1250.0],
  ["TopMetal1", 393.040, 50.0],
  ["TopMetal1", 393.040, 250.0],
  ["TopMetal1", 393.040, 450.0],
  ["TopMetal1", 393.040, 650.0],
  ["TopMetal1", 393.040, 850.0],
  ["TopMetal1", 393.040, 1050.0],
  ["TopMetal1", 393.040, 1250.0],
  ["TopMetal1", 468.640, 50.0],
  ["TopMetal1", 468.640, 250.0],
  ["TopMetal1", 468.640, 450.0],
  ["TopMetal1", 468.640, 650.0],
  ["TopMetal1", 468.640, 850.0],
  ["TopMetal1", 468.640, 1050.0],
  ["TopMetal1", 468.640, 1250.0],
  ["TopMetal1", 544.240, 50.0],
  ["TopMetal1", 544.240, 250.0],
  ["TopMetal1", 544.240, 450.0],
  ["TopMetal1", 544.240, 650.0],
  ["TopMetal1", 544.240, 850.0],
  ["TopMetal1", 544.240, 1050.0],
  ["TopMetal1", 544.240, 1250.0],
  ["TopMetal1", 619.840, 50.0],
  ["TopMetal1", 619.840, 250.0],
  ["TopMetal1", 619.840, 450.0],
  ["TopMetal1", 619.840, 650.0],
  ["TopMetal1", 619.840, 850.0],
  ["TopMetal1", 619.840, 1050.0],
  ["TopMetal1", 619.840, 1250.0],
  ["TopMetal1", 695.440, 50.0],
  ["TopMetal1", 695.440, 250.0],
  ["TopMetal1", 695.440, 450.0],
  ["TopMetal1", 695.440, 650.0],
  ["TopMetal1", 695.440, 850.0],
  ["TopMetal1", 695.440, 1050.0],
  ["TopMetal1", 695.440, 1250.0],
  ["TopMetal1", 771.040, 50.0],
  ["TopMetal1", 771.040, 250.0],
  ["TopMetal1", 771.040, 450.0],
  ["TopMetal1", 771.040, 650.0],
  ["TopMetal1", 771.040, 850.0],
  ["TopMetal1", 771.040, 1050.0],
  ["TopMetal1", 771.040, 1250.0],
  ["TopMetal1", 846.640, 50.0],
  ["TopMetal1", 846.640, 250.0],
  ["TopMetal1", 846.640, 450.0],
  ["TopMetal1", 846.640, 650.0],
  ["TopMetal1", 846.640, 850.0],
  ["TopMetal1", 846.640, 1050.0],
  ["TopMetal1", 846.640, 1250.0],
  ["TopMetal1", 922.240, 50.0],
  ["TopMetal1", 922.240, 250.0],
  ["TopMetal1", 922.240, 450.0],
  ["TopMetal1", 922.240, 650.0],
  ["TopMetal1", 922.240, 850.0],
  ["TopMetal1", 922.240, 1050.0],
  ["TopMetal1", 922.240, 1250.0],
  ["TopMetal1", 997.840, 50.0],
  ["TopMetal1", 997.840, 250.0],
  ["TopMetal1", 997.840, 450.0],
  ["TopMetal1", 997.840, 650.0],
  ["TopMetal1", 997.840, 850.0],
  ["TopMetal1", 997.840, 1050.0],
  ["TopMetal1", 997.840, 1250.0],
  ["TopMetal1", 1073.440, 50.0],
  ["TopMetal1", 1073.440, 250.0],
  ["TopMetal1", 1073.440, 450.0],
  ["TopMetal1", 1073.440, 650.0],
  ["TopMetal1", 1073.440, 850.0],
  ["TopMetal1", 1073.440, 1050.0],
  ["TopMetal1", 1073.440, 1250.0],
  ["TopMetal1", 1149.040, 50.0],
  ["TopMetal1", 1149.040, 250.0],
  ["TopMetal1", 1149.040, 450.0],
  ["TopMetal1", 1149.040, 650.0],
  ["TopMetal1", 1149.040, 850.0],
  ["TopMetal1", 1149.040, 1050.0],
  ["TopMetal1", 1149.040, 1250.0],
  ["TopMetal1", 1224.640, 50.0],
  ["TopMetal1", 1224.640, 250.0],
  ["TopMetal1", 1224.640, 450.0],
  ["TopMetal1", 1224.640, 650.0],
  ["TopMetal1", 1224.640, 850.0],
  ["TopMetal1", 1224.640, 1050.0],
  ["TopMetal1", 1224.640, 1250.0],
  ["TopMetal1", 1300.240, 50.0],
  ["TopMetal1", 1300.240, 250.0],
  ["TopMetal1", 1300.240, 450.0],
  ["TopMetal1", 1300.240, 650.0],
  ["TopMetal1", 1300.240, 850.0],
  ["TopMetal1", 1300.240, 1050.0],
  ["TopMetal1", 1300.240, 1250.0],
  ["TopMetal1", 1375.840, 50.0],
  ["TopMetal1", 1375.840, 250.0],
  ["TopMetal1", 1375.840, 450.0],
  ["TopMetal1", 1375.840, 650.0],
  ["TopMetal1", 1375.840, 850.0],
  ["TopMetal1", 1375.840, 1050.0],
  ["TopMetal1", 1375.840, 1250.0],
  ["TopMetal1", 1451.440, 50.0],
  ["TopMetal1", 1451.440, 250.0],
  ["TopMetal1", 1451.440, 450.0],
  ["TopMetal1", 1451.440, 650.0],
  ["TopMetal1", 1451.440, 850.0],
  ["TopMetal1", 1451.440, 1050.0],
  ["TopMetal1", 1451.440, 1250.0],
  ["TopMetal1", 1527.040, 50.0],
  ["TopMetal1", 1527.040, 250.0],
  ["TopMetal1", 1527.040, 450.0],
  ["TopMetal1", 1527.040, 650.0],
  ["TopMetal1", 1527.040, 850.0],
  ["TopMetal1", 1527.040, 1050.0],
  ["TopMetal1", 1527.040, 1250.0],
  ["TopMetal1", 1602.640, 50.0],
  ["TopMetal1", 1602.640, 250.0],
  ["TopMetal1", 1602.640, 450.0],
  ["TopMetal1", 1602.640, 650.0],
  ["TopMetal1", 1602.640, 850.0],
  ["TopMetal1", 1602.640, 1050.0],
  ["TopMetal1", 1602.640, 1250.0],
  ["TopMetal1", 1678.240, 50.0],
  ["TopMetal1", 1678.240, 250.0],
  ["TopMetal1", 1678.240, 450.0],
  ["TopMetal1", 1678.240, 650.0],
  ["TopMetal1", 1678.240, 850.0],
  ["TopMetal1", 1678.240, 1050.0],
  ["TopMetal1", 1678.240, 1250.0],
  ["TopMetal1", 1753.840, 50.0],
  ["TopMetal1", 1753.840, 250.0],
  ["TopMetal1", 1753.840, 450.0],
  ["TopMetal1", 1753.840, 650.0],
  ["TopMetal1", 1753.840, 850.0],
  ["TopMetal1", 1753.840, 1050.0],
  ["TopMetal1", 1753.840, 1250.0],
  ["TopMetal1", 1829.440, 50.0],
  ["TopMetal1", 1829.440, 250.0],
  ["TopMetal1", 1829.440, 450.0],
  ["TopMetal1", 1829.440, 650.0],
  ["TopMetal1", 1829.440, 850.0],
  ["TopMetal1", 1829.440, 1050.0],
  ["TopMetal1", 1829.440, 1250.0],
]
# 150 crossings of 25 straps
sources.VSS = [
  ["TopMetal1", 52.840, 150.0],
  ["TopMetal1", 52.840, 350.0],
  ["TopMetal1", 52.840, 550.0],
  ["TopMetal1", 52.840, 750.0],
  ["TopMetal1", 52.840, 950.0],
  ["TopMetal1", 52.840, 1150.0],
  ["TopMetal1", 128.440, 150.0],
  ["TopMetal1", 128.440, 350.0],
  ["TopMetal1", 128.440, 550.0],
  ["TopMetal1", 128.440, 750.0],
  ["TopMetal1", 128.440, 950.0],
  ["TopMetal1", 128.440, 1150.0],
  ["TopMetal1", 204.040, 150.0],
  ["TopMetal1", 204.040, 350.0],
  ["TopMetal1", 204.040, 550.0],
  ["TopMetal1", 204.040, 750.0],
  ["TopMetal1", 204.040, 950.0],
  ["TopMetal1", 204.040, 1150.0],
  ["TopMetal1", 279.640, 150.0],
  ["TopMetal1", 279.640, 350.0],
  ["TopMetal1", 279.640, 550.0],
  ["TopMetal1", 279.640, 750.0],
  ["TopMetal1", 279.640, 950.0],
  ["TopMetal1", 279.640, 1150.0],
  ["TopMetal1", 355.240, 150.0],
  ["TopMetal1", 355.240, 350.0],
  ["TopMetal1", 355.240, 550.0],
  ["TopMetal1", 355.240, 750.0],
  ["TopMetal1", 355.240, 950.0],
  ["TopMetal1", 355.240, 1150.0],
  ["TopMetal1", 430.840, 150.0],
  ["TopMetal1", 430.840, 350.0],
  ["TopMetal1", 430.840, 550.0],
  ["TopMetal1", 430.840, 750.0],
  ["TopMetal1", 430.840, 950.0],
  ["TopMetal1", 430.840, 1150.0],
  ["TopMetal1", 506.440, 150.0],
  ["TopMetal1", 506.440, 350.0],
  ["TopMetal1", 506.440, 550.0],
  ["TopMetal1", 506.440, 750.0],
  ["TopMetal1", 506.440, 950.0],
  ["TopMetal1", 506.440, 1150.0],
  ["TopMetal1", 582.040, 150.0],
  ["TopMetal1", 582.040, 350.0],
  ["TopMetal1", 582.040, 550.0],
  ["TopMetal1", 582.040, 750.0],
  ["TopMetal1", 582.040, 950.0],
  ["TopMetal1", 582.040, 1150.0],
  ["TopMetal1", 657.640, 150.0],
  ["TopMetal1", 657.640, 350.0],
  ["TopMetal1", 657.640, 550.0],
  ["TopMetal1", 657.640, 750.0],
  ["TopMetal1", 657.640, 950.0],
  ["TopMetal1", 657.640, 1150.0],
  ["TopMetal1", 733.240, 150.0],
  ["TopMetal1", 733.240, 350.0],
  ["TopMetal1", 733.240, 550.0],
  ["TopMetal1", 733.240, 750.0],
  ["TopMetal1", 733.240, 950.0],
  ["TopMetal1", 733.240, 1150.0],
  ["TopMetal1", 808.840, 150.0],
  ["TopMetal1", 808.840, 350.0],
  ["TopMetal1", 808.840, 550.0],
  ["TopMetal1", 808.840, 750.0],
  ["TopMetal1", 808.840, 950.0],
  ["TopMetal1", 808.840, 1150.0],
  ["TopMetal1", 884.440, 150.0],
  ["TopMetal1", 884.440, 350.0],
  ["TopMetal1", 884.440, 550.0],
  ["TopMetal1", 884.440, 750.0],
  ["TopMetal1", 884.440, 950.0],
  ["TopMetal1", 884.440, 1150.0],
  ["TopMetal1", 960.040, 150.0],
  ["TopMetal1", 960.040, 350.0],
  ["TopMetal1", 960.040, 550.0],
  ["TopMetal1", 960.040, 750.0],
  ["TopMetal1", 960.040, 950.0],
  ["TopMetal1", 960.040, 1150.0],
  ["TopMetal1", 1035.640, 150.0],
  ["TopMetal1", 1035.640, 350.0],
  ["TopMetal1", 1035.640, 550.0],
  ["TopMetal1", 1035.640, 750.0],
  ["TopMetal1", 1035.640, 950.0],
  ["TopMetal1", 1035.640, 1150.0],
  ["TopMetal1", 1111.240, 150.0],
  ["TopMetal1", 1111.240, 350.0],
  ["TopMetal1", 1111.240, 550.0],
  ["TopMetal1", 1111.240, 750.0],
  ["TopMetal1", 1111.240, 950.0],
  ["TopMetal1", 1111.240, 1150.0],
  ["TopMetal1", 1186.840, 150.0],
  ["TopMetal1", 1186.840, 350.0],
  ["TopMetal1", 1186.840, 550.0],
  ["TopMetal1", 1186.840, 750.0],
  ["TopMetal1", 1186.840, 950.0],
  ["TopMetal1", 1186.840, 1150.0],
  ["TopMetal1", 1262.440, 150.0],
  ["TopMetal1", 1262.440, 350.0],
  ["TopMetal1", 1262.440, 550.0],
  ["TopMetal1", 1262.440, 750.0],
  ["TopMetal1", 1262.440, 950.0],
  ["TopMetal1", 1262.440, 1150.0],
  ["TopMetal1", 1338.040, 150.0],
  ["TopMetal1", 1338.040, 350.0],
  ["TopMetal1", 1338.040, 550.0],
  ["TopMetal1", 1338.040, 750.0],
  ["TopMetal1", 1338.040, 950.0],
  ["TopMetal1", 1338.040, 1150.0],
  ["TopMetal1", 1413.640, 150.0],
  ["TopMetal1", 1413.640, 350.0],
  ["TopMetal1", 1413.640, 550.0],
  ["TopMetal1", 1413.640, 750.0],
  ["TopMetal1", 1413.640, 950.0],
  ["TopMetal1", 1413.640, 1150.0],
  ["TopMetal1", 1489.240, 150.0],
  ["TopMetal1", 1489.240, 350.0],
  ["TopMetal1", 1489.240, 550.0],
  ["TopMetal1", 1489.240, 750.0],
  ["TopMetal1", 1489.240, 950.0],
  ["TopMetal1", 1489.240, 1150.0],
  ["TopMetal1", 1564.840, 150.0],
  ["TopMetal1", 1564.840, 350.0],
  ["TopMetal1", 1564.840, 550.0],
  ["TopMetal1", 1564.840, 750.0],
  ["TopMetal1", 1564.840, 950.0],
  ["TopMetal1", 1564.840, 1150.0],
  ["TopMetal1", 1640.440, 150.0],
  ["TopMetal1", 1640.440, 350.0],
  ["TopMetal1", 1640.440, 550.0],
  ["TopMetal1", 1640.440, 750.0],
  ["TopMetal1", 1640.440, 950.0],
  ["TopMetal1", 1640.440, 1150.0],
  ["TopMetal1", 1716.040, 150.0],
  ["TopMetal1", 1716.040, 350.0],
  ["TopMetal1", 1716.040, 550.0],
  ["TopMetal1", 1716.040, 750.0],
  ["TopMetal1", 1716.040, 950.0],
  ["TopMetal1", 1716.040, 1150.0],
  ["TopMetal1", 1791.640, 150.0],
  ["TopMetal1", 1791.640, 350.0],
  ["TopMetal1", 1791.640, 550.0],
  ["TopMetal1", 1791.640, 750.0],
  ["TopMetal1", 1791.640, 950.0],
  ["TopMetal1", 1791.640, 1150.0],
  ["TopMetal1", 1867.240, 150.0],
  ["TopMetal1", 1867.240, 350.0],
  ["TopMetal1", 1867.240, 550.0],
  ["TopMetal1", 1867.240, 750.0],
  ["TopMetal1", 1867.240, 950.0],
  ["TopMetal1", 1867.240, 1150.0],
]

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
