# ============================================================================
# common.sdc : pfe_engine constraints shared by every mode
# ============================================================================

# ---------------------------------------------------------------- clocks
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------- clock crossings
# tck is asynchronous to the engine clock. Every path between the two is
# bounded to one core_clk cycle in every mode, clock latency aside, which
# keeps the synchronizer inputs and the fail-bit routes short.
set crossing_bound 1111

# run enters the engine clock through a two-flop synchronizer
set_max_delay  $crossing_bound -ignore_clock_latency -from [get_clocks tck] -to [get_clocks $engine_clock]
# the synchronizer samples run at any phase, so hold has no meaning here
set_false_path -hold -from [get_clocks tck] -to [get_clocks $engine_clock]

# done leaves through a two-flop synchronizer in tck, and the fail bits are
# static data, read only after done rises 64 core_clk cycles after they settle
set_max_delay  $crossing_bound -ignore_clock_latency -from [get_clocks $engine_clock] -to [get_clocks tck]
# done is sampled at any phase and the fail bits are static, so no hold check
set_false_path -hold -from [get_clocks $engine_clock] -to [get_clocks tck]

# ---------------------------------------------------------------- derates
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The node banks and header copies have a typical view only. They appear at
# this level only when the partitions are timed flat.
set typical_only [get_lib_cells -quiet {*/fakeram_256x64 */fakeregfile_128x64}]
if {[llength $typical_only]} {
  set_timing_derate -early -cell_delay 0.90 $typical_only
  set_timing_derate -late  -cell_delay 1.10 $typical_only
}

# ---------------------------------------------------------------- loads and drivers
set_load 4 [all_outputs]

# Leave the drivers out while the timing views are written (TIMING_VIEWS in
# the environment), because the view writer adds the clock port's driver to
# every arc.
if {![info exists ::env(TIMING_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# ---------------------------------------------------------------- header intake
source /opt/signoff/sdc.tcl
# The budgets count from the mean clock arrival at the registers. With the
# partitions as blocks that is the mean over the engine's own registers. The
# flat timing script links the partitions' netlists in, whose registers would
# pull the mean 35 ps earlier, and defines port_budget_reference, which takes
# the mean at the port registers (Specification, section 10).
if {[llength [info procs ::port_budget_reference]]} {
  set engine [port_budget_reference $engine_clock]
} else {
  set engine [at_mean_arrival $engine_clock]
}

set header_inputs [get_ports {hdr_tvalid hdr_tdata[*] hdr_tuser[*]}]

set_input_delay  {*}$engine -max 445 $header_inputs
set_input_delay  {*}$engine -min 0   $header_inputs
set_output_delay {*}$engine -max 445 [get_ports hdr_tready]
set_output_delay {*}$engine -min 0   [get_ports hdr_tready]

# ---------------------------------------------------------------- engine reset
# core_rst_n feeds only the first register of the reset pipeline, beside
# hdr_tready, and keeps the header budget
set_input_delay  {*}$engine -max 445 [get_ports core_rst_n]
set_input_delay  {*}$engine -min 0   [get_ports core_rst_n]

# ---------------------------------------------------------------- verdicts
set verdict_outputs [get_ports {vrd_tvalid vrd_tdata[*]}]

set_input_delay  {*}$engine -max 555 [get_ports vrd_tready]
set_input_delay  {*}$engine -min 0   [get_ports vrd_tready]
set_output_delay {*}$engine -max 555 $verdict_outputs
set_output_delay {*}$engine -min 0   $verdict_outputs

# ---------------------------------------------------------------- scan
# half the period of the mode's clock
set scan_budget  [expr {[get_property [get_clocks $engine_clock] period] / 2}]
set scan_inputs  [get_ports {scan_en test_mode scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$engine -max $scan_budget $scan_inputs
set_input_delay  {*}$engine -min 0            $scan_inputs

# Every chain ends on a lockup latch, which passes its bit on the falling
# edge, so the scan_out budget counts from that edge. Against the rising
# edge the latch would have no time left.
set_output_delay {*}$engine -clock_fall -max $scan_budget $scan_outputs
set_output_delay {*}$engine -clock_fall -min 0            $scan_outputs

# ---------------------------------------------------------------- TAP
set tap [at_mean_arrival tck]
set tap_inputs [get_ports {tms tdi trst_n}]

set_input_delay  {*}$tap -max 10000 $tap_inputs
set_input_delay  {*}$tap -min 0     $tap_inputs

# A trst_n release at the full budget lands on a falling edge of tck, which
# clocks the instruction register, the run bit and tdo. The TAP is still in
# Test-Logic-Reset on that edge, where the instruction loads IDCODE, run
# loads 0 and tdo loads 0, each its reset value, so the release cannot
# change them. Their recovery checks are dropped and their removal checks
# kept.
set_false_path -setup -from [get_ports trst_n] -fall_to [get_clocks tck]

# tdo is launched on the falling edge of tck, as IEEE 1149.1 requires, so its
# budget counts from that edge. Against the rising edge the path would have
# no time at all.
set_output_delay {*}$tap -clock_fall -max 10000 [get_ports tdo]
set_output_delay {*}$tap -clock_fall -min 0     [get_ports tdo]
