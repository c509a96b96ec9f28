# ECO TARGETS
# As in the lane, with a wider hold margin at the lanes' data inputs. The lanes' views read hold there about 10 ps
# better than flat timing across the boundary: on run T19 at FF, lane 0's frame data missed by 22.7 ps in sign-off
# and in this stage, and by 33.2 ps flat. Delay cells at a lane's inputs cost little, since most of those misses start
# at the frame broadcast registers, whose paths into the lanes have over 500 ps of setup slack.
set eco_hold_margin 10
set eco_block_hold_margin 20
set eco_hold_cells_per_pin 2
set eco_block_slew_limit 100  ;# ps, the lanes' views' limit on their inputs
set eco_block_cells lane
set eco_setup_margin 20

# The sine table's address pins take the configuration write's hold path and the functional read address, whose
# setup a delay cell at the pin breaks (run T29), so hold cells go first where setup is wider.
set eco_hold_upstream_first 1

set eco_slew_margin 0.1
set eco_slew_limit 320   ;# ps, the cells' own limit at SS
set eco_clock_slew_limit 55

# Registers that hang on a branch of the tree get a buffer of this size beside them.
set eco_clock_leaf_buffer BUFx4_ASAP7_75t_L

# The top's clock pins are mended by sizing alone. On run T27 a leaf buffer for the sinks that a BUFx24 left over the
# limit (eco_clock_split) drove its ten registers at 115.7 ps at SS once routed.
set eco_clock_sizing_only 1

# Run T11's detailed route ended with one M4 spacing marker between a clock net and a VDD strap.
set eco_reroute_markers 1

# Routed in detail, every net keeps only the guides of the path that it took. The ECO's router gets the global
# router's guides back, since on run T20 it lost two pins' access points with the narrowed ones.
set eco_restore_global_guides 1

# The incremental route stopped on two pins of unchanged cells without access points (DRT-1231), in the third
# pass on run T20 and, with the global router's guides, again in the third on run T21, after about 1 h each time.
# Every signal net is therefore routed again from its guides, as in the detailed route stage.
set eco_route_whole 1

# Run T11's frame broadcast to lane 0 missed setup by 166 ps through five BUFx2 cells that placement's repair left on
# a 500 um wire; sized up on the routed database, the worst path went to +31 ps.
set eco_repair_setup 1

# Run T11's top drove its lanes' data inputs with up to 1,422 ps of slew, which the lane views now limit to 100 ps.
# Its routed database had 924 nets over a limit.
set eco_repair_design 1

# Port registers on clk are balanced by their unit gates. The block and configuration gates are above the whole tree.
set eco_port_gate_clock clk
set eco_port_gate_fixed u_clock_reset.*
set eco_port_gate_window 38  ;# ps, against sign-off's 50

# A round's detailed route takes about an hour at 12 threads (run T26), and on the top it routes every signal net
# again, which moves setup and hold by 10 to 20 ps each time. A second round on run T26 (run T27) took setup from
# -26.3 to -22.5 ps but hold at FF from -10.5 to -16.7 ps on 13 endpoints, so the top keeps one round.
set eco_rounds 1
