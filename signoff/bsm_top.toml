# ---------------------------------------------------------------------------
# bsm_top.toml : sign-off configuration of the top level
# ---------------------------------------------------------------------------
include = "signoff/bsm_top.limits.toml"
design  = "designs/bsm_top.json"
patience = 4

[files]
synth = "build/bsm_top/1_synth.v"
odb   = "build/bsm_top/final.odb"
gds   = "build/bsm_top/final.gds"

# The kit's views: the platform's copy of the 1P Liberty gives A_DOUT a
# maximum capacitance of 6.4e-14 pF.
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lef  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lef  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "bsm_carrier"
lef  = "build/bsm_carrier/abstract/bsm_carrier.lef"
gds  = "build/bsm_carrier/final.gds"
lib  = { slow = "build/bsm_carrier/abstract/bsm_carrier_slow_1p08V_125C.lib", typical = "build/bsm_carrier/abstract/bsm_carrier_typ_1p20V_25C.lib", fast = "build/bsm_carrier/abstract/bsm_carrier_fast_1p32V_m40C.lib" }

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------
# The block is fed only at the five TopMetal2 taps of each rail on the north
# collector, the centres of its supply pins (flow/bsm_top/grid.tcl).
[power]
sources.VDD = [["TopMetal2", 250.488, 1155.84], ["TopMetal2", 1252.440, 1155.84], ["TopMetal2", 2254.392, 1155.84], ["TopMetal2", 3256.344, 1155.84], ["TopMetal2", 4258.296, 1155.84]]
sources.VSS = [["TopMetal2", 500.976, 1199.84], ["TopMetal2", 1502.928, 1199.84], ["TopMetal2", 2504.880, 1199.84], ["TopMetal2", 3506.832, 1199.84], ["TopMetal2", 4508.784, 1199.84]]

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/bsm_top/func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bsm_top/bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bsm_top/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/bsm_top/capture.sdc"]

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
# The reset synchronizer bypass of test_mode is a mux on its output, so the
# shift and capture modes get an entry of their own ahead of the functional ones.
[[crossing]]
scheme = "other"
from   = ["rst_n", "trst_n"]
modes  = ["shift", "capture"]
reason = "in test_mode the rst_n pin replaces the reset synchronizer's output, and the tester holds rst_n and trst_n high through shift and capture"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.first_stage", "u_reset_sync.second_stage"]
modes  = ["func", "bist"]
reason = "asynchronous assertion, release through the top's two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_carrier*.rst_n"]
modes  = ["func", "bist"]
reason = "each partition releases rst_n through its own two-flop reset synchronizer, whose crossing the partition's own run checks"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
modes  = ["func", "bist"]
reason = "the TAP's asynchronous reset, which clears the TAP's registers only; the TAP stays in Test-Logic-Reset after release while tms is high"

[[crossing]]
scheme = "synchroniser"
from   = ["u_jtag_tap.start_req", "u_jtag_tap.status_req", "u_tap_handshake.start_ack", "u_tap_handshake.status_ack"]
reason = "four-phase requests and acknowledges between tck and core_clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_tap_handshake.status_held"]
to     = ["u_jtag_tap.shadow"]
reason = "the status word is held from before its acknowledge until the request falls, and the TAP loads its shadow only after the synchronized acknowledge"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# ---------------------------------------------------------------------------
# Scan ports at speed
# ---------------------------------------------------------------------------
# The tester holds scan_in steady through capture and samples scan_out only in
# shift, so 1 ns outside is given to keep these paths timed in every mode.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func", "bist", "capture"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
