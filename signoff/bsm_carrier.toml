# ---------------------------------------------------------------------------
# bsm_carrier.toml : sign-off configuration of the carrier partition
# ---------------------------------------------------------------------------
include = "signoff/bsm_carrier.limits.toml"
design  = "designs/bsm_carrier.json"

[files]
synth = "build/bsm_carrier/1_synth.v"
odb   = "build/bsm_carrier/final.odb"
gds   = "build/bsm_carrier/final.gds"

# The kit's views: the platform's copy of the 1P Liberty gives A_DOUT a
# maximum capacitance of 6.4e-14 pF.
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lef  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/bsm_carrier/func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bsm_carrier/bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bsm_carrier/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/bsm_carrier/capture.sdc"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# ---------------------------------------------------------------------------
# Port budgets of the partition
# ---------------------------------------------------------------------------
# Every port is registered within 100 um of its pin, so 3 ns inside is ample.
# The 4.5 ns outside covers the top's 3.4 ns sample budget plus about 1 ns of
# top-level wiring, and the top's registers that drive the other inputs.
[[timing.port]]
name      = ["*"]
modes     = ["func", "bist", "capture"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Every port in scan shift, against the 40 ns shift clock
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads of every port
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20.0

# ---------------------------------------------------------------------------
# Structure and crossings
# ---------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[7]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]"]
reason = "reserved bits of the 16-bit register bus, which no carrier register uses"

# The reset synchronizer bypass of test_mode is a mux on its output, so the
# shift and capture modes get an entry of their own ahead of the functional one.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift", "capture"]
reason = "in test_mode the rst_n pin replaces the synchronizer's output; the tester holds rst_n high through shift and capture"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.first_stage", "u_reset_sync.second_stage"]
modes  = ["func", "bist"]
reason = "asynchronous assertion, release through the two-flop reset synchronizer"
