# ---------------------------------------------------------------------------
# four_state_clamp_cut.sed : enable of the rpt_valid clamp of tile 2 cut
# ---------------------------------------------------------------------------
# fails: unknown
# The AND clamp of rpt_valid of tile 2 gets its enable pin tied high. The
# gate's name and pin are those of the current synthesis of the top, and a
# recipe that changes nothing counts as a miss.
/\\u_boundary_2\._0806_ /,/;/ s/\.A([^)]*)/.A(1'b1)/
