# Setup timing of a synthesized netlist (flow/synth.tcl) at SS, before any placement:
# an ideal 1 ns clock on clk_core, the constraints' 30 ps setup uncertainty and their
# 0.95/1.05 derates (constraints/tct_common.tcl). It gives the worst path into each group
# of registers below, so that two netlists of the RTL can be set side by side.
# Run: SYNTH_NETLIST=build/flow/synth.v sta -no_init -no_splash -exit scripts/synth_timing.tcl
# A group that matches no register, or a path that is not found, ends the run with an error.
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [list \
  asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  fakeregfile_64x64.lib fakeregfile_128x64.lib fakeram7_128x64.lib] {
  read_liberty $libs/$lib
}
read_verilog $::env(SYNTH_NETLIST)
link_design copepod_tct

create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Register groups: a name is the flop instance's, which synthesis takes from its output
# net (flow/synth.tcl renames the flops after their wires).
set groups [list \
  inspect_word {*g_slice*inspect_word*} \
  look_a_open {*g_slice*look_a_open*} \
  row_pipe {*u_row_pipe*}]

foreach {group pattern} $groups {
  set pins {}
  foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    if {[string match $pattern $name]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    error "synth_timing: no register matches $pattern ($group)"
  }
  set paths [find_timing_paths -to $pins -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    error "synth_timing: no timed path into $group"
  }
  set path [lindex $paths 0]
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "%-12s %d data pins  arrival %.1f ps  slack %.1f ps  from %s  to %s" \
    $group [llength $pins] $arrival $slack $start $end]
  report_checks -to $pins -path_delay max -format full -digits 1
}
