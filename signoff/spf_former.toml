include = "signoff/spf_former.limits.toml"
design = "design.json"

[vars]
layout = "build/spf_former"
synth = "build/spf_former/synth/synth.v"

[files]
synth = "$synth"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The aged corner is derived at build time from the kit's ss_100C_1v60 (scripts/derive_corner.py).
[[corner]]
name = "ss_100C_1v60_aged"
lib = "build/corner/sky130_fd_sc_hd__ss_100C_1v60_aged.lib"

# The kit has typical views only. The aged slow views keep the 0.04 ns address and mask limit.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/corner/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["sim/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lib = { slow = "build/corner/sky130_sram_2kbyte_1rw1r_32x512_8_ss_100C_1v60_aged.lib", typical = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", fast = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/corner/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["sim/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lib = { slow = "build/corner/sky130_sram_1kbyte_1rw1r_32x256_8_ss_100C_1v60_aged.lib", typical = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib", fast = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }

[[mode]]
name = "func"
sdc = ["constraints/spf_former_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spf_former_shift.sdc"]

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM views limit address and mask slew to 0.04 ns, which no standard cell can drive through a routed net; these pins are held to the 0.75 ns design limit instead"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into eight chains after the floorplan; scan_out is tied low in the RTL"

# must come ahead of the reset entry, which would take these crossings first
[[crossing]]
scheme = "other"
from = ["presetn"]
to = ["u_apb_slave.*", "u_bridge.held_*", "u_bridge.request_toggle", "u_bridge.u_ack_sync.*"]
modes = ["func"]
reason = "in func mode presetn reaches these registers only through the bridge's pclk-half reset and ready, which test_mode takes from presetn and func mode from the clk_running synchronizer (spf_bridge); synthesis merged that select into the APB slave's logic, where case analysis on test_mode no longer blocks the presetn input, so the search finds a path that func mode never uses"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through a two-stage synchronizer in its own domain and in each bridge half"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that the reset pins reach every flop, and the tester holds both resets inactive while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request_toggle", "u_bridge.ack_toggle"]
reason = "request and acknowledge toggles of the bridge handshake, each into a two-stage spf_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_reset_sync.u_sync.q", "u_pclk_reset_sync.u_sync.q"]
reason = "each domain's synchronized reset enters the other bridge half through a two-stage spf_sync, so either reset clears both halves"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_*", "u_bridge.response_*"]
reason = "held address, write data and response are stable while the other side loads them on the synchronized request or acknowledge"

# the chip grid reaches the block at the west and north edges only, so the feeds are the
# met5 strap ends on the west edge and the met4 strap ends on the north edge (flow/pdn.tcl prints them)
[power]
sources.VDD = [["met5", 17.23, 1664.97], ["met5", 19.08, 1680.77], ["met5", 19.08, 1626.37], ["met5", 19.08, 1571.97], ["met5", 19.08, 1517.57], ["met5", 19.08, 1463.17], ["met5", 19.08, 1408.77], ["met5", 19.08, 1354.37], ["met5", 19.08, 1299.97], ["met5", 19.08, 1245.57], ["met5", 19.08, 1191.17], ["met5", 19.08, 1136.77], ["met5", 19.08, 1082.37], ["met5", 19.08, 1027.97], ["met5", 19.08, 973.57], ["met5", 19.08, 919.17], ["met5", 19.08, 864.77], ["met5", 19.08, 810.37], ["met5", 19.08, 755.97], ["met5", 19.08, 701.57], ["met5", 19.08, 647.17], ["met5", 19.08, 592.77], ["met5", 19.08, 538.37], ["met5", 19.08, 483.97], ["met5", 19.08, 429.57], ["met5", 19.08, 375.17], ["met5", 19.08, 320.77], ["met5", 19.08, 266.37], ["met5", 19.08, 211.97], ["met5", 19.08, 157.57], ["met5", 19.08, 103.17], ["met5", 19.08, 48.77], ["met4", 3244.16, 1709.68], ["met4", 3189.76, 1709.68], ["met4", 3135.36, 1709.68], ["met4", 2645.76, 1709.68], ["met4", 2591.36, 1709.68], ["met4", 2156.16, 1709.68], ["met4", 2101.76, 1709.68], ["met4", 1612.16, 1709.68], ["met4", 1122.56, 1709.68], ["met4", 632.96, 1709.68], ["met4", 143.36, 1709.68], ["met4", 88.96, 1709.68], ["met4", 34.56, 1709.68], ["met5", 21.36, 1706.28], ["met5", 21.36, 23.64], ["met4", 3278.68, 1706.28], ["met4", 21.36, 1706.28]]
sources.VSS = [["met5", 5.23, 1668.37], ["met5", 6.36, 989.73], ["met5", 7.08, 1688.21], ["met5", 7.08, 1633.81], ["met5", 7.08, 1579.41], ["met5", 7.08, 1525.01], ["met5", 7.08, 1470.61], ["met5", 7.08, 1416.21], ["met5", 7.08, 1361.81], ["met5", 7.08, 1307.41], ["met5", 7.08, 1253.01], ["met5", 7.08, 1198.61], ["met5", 7.08, 1144.21], ["met5", 7.08, 1089.81], ["met5", 7.08, 1035.41], ["met5", 7.08, 981.01], ["met5", 7.08, 926.61], ["met5", 7.08, 872.21], ["met5", 7.08, 817.81], ["met5", 7.08, 763.41], ["met5", 7.08, 709.01], ["met5", 7.08, 654.61], ["met5", 7.08, 600.21], ["met5", 7.08, 545.81], ["met5", 7.08, 491.41], ["met5", 7.08, 437.01], ["met5", 7.08, 382.61], ["met5", 7.08, 328.21], ["met5", 7.08, 273.81], ["met5", 7.08, 219.41], ["met5", 7.08, 165.01], ["met5", 7.08, 110.61], ["met5", 7.08, 56.21], ["met4", 3249.36, 1721.68], ["met4", 3194.96, 1721.68], ["met4", 3140.56, 1721.68], ["met4", 3086.16, 1721.68], ["met4", 2650.96, 1721.68], ["met4", 2596.56, 1721.68], ["met4", 2161.36, 1721.68], ["met4", 2106.96, 1721.68], ["met4", 1617.36, 1721.68], ["met4", 1127.76, 1721.68], ["met4", 638.16, 1721.68], ["met4", 148.56, 1721.68], ["met4", 94.16, 1721.68], ["met4", 39.76, 1721.68], ["met5", 9.36, 1718.28], ["met5", 9.36, 11.64], ["met4", 3290.68, 1718.28], ["met4", 9.36, 1718.28]]
