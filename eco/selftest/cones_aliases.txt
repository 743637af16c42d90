changed
core_changed
kept
u_block.kept
