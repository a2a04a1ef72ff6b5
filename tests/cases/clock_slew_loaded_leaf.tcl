# Deliberate defect for the clock-tree slew check: one leaf buffer of the
# core_clk tree swapped for a BUFx2, once the timer has annotated the
# parasitics. At the typical corner its clock pins must go over the 60 ps
# limit.

sta::worst_slack_cmd max
replace_cell [get_cells clkbuf_leaf_0_core_clock_regs] BUFx2_ASAP7_75t_R
