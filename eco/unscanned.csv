pattern,reason
u_core.u_regs.output_busy_snapshot,"output-idle status snapshot of revision 1, made from a spare flop, which has no scan input"
spare_*_flop_*,"spare cell for a later metal fix, inputs tied low"
