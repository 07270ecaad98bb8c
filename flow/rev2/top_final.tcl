# ---------------------------------------------------------------------------
# top_final.tcl : release 2.0 bsm_top final stage, release 1.0's
# (flow/bsm_top/final.tcl) on the database of the antenna margin stage
# ---------------------------------------------------------------------------
set final_from 12_antenna_margin.odb
source flow/bsm_top/final.tcl
