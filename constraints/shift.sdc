# copepod_tct scan shift mode (ps, fF)
set here [file dirname [info script]]
source [file join $here tct_lookup.tcl]

# Shift mode: scan_mode selects the group clocks and the reset bypass.
set_case_analysis 1 [get_ports scan_mode]
# scan_en stays 1 for the whole shift, so every group gate fires at its own phase.
set_case_analysis 1 [get_ports scan_en]

# The tester holds cfg_rst_n released while it shifts.
set_case_analysis 1 [get_ports cfg_rst_n]

# clk_core
# It still clocks the phase counter, the scan enable register and the synchronizers.
create_clock -name clk_core -period 1000 [get_ports clk_core]

# clk_shift0 to clk_shift3
# Group k's gate passes the rising edge of clk_core at core cycle 2k of every eight,
# so its clock takes edges 4k+1, 4k+2 and 4k+17 of the master.
for {set k 0} {$k < 4} {incr k} {
  set edges [list [expr {4 * $k + 1}] [expr {4 * $k + 2}] [expr {4 * $k + 17}]]
  create_generated_clock -name clk_shift$k -source [get_ports clk_core] -edges $edges [group_gate_outputs $k]
}

# clk_shift_cfg0 to clk_shift_cfg2
# Each copy of the configuration gate passes its slice's group clock, and the registers
# below it sit deeper in the tree than the rest of the group. The copy's output gets a
# clock with the group's edges, as clk_cfg has in the functional modes, so that the
# AXI4-Lite pins count from the mean arrival at these registers. It is generated from
# clk_core, because with the group clock at the gate's clock pin as its source the
# timer ran for 40 minutes without returning.
set group_clock clk_shift
foreach copy [cfg_gate_groups $group_clock] {
  lassign $copy gate_output group name
  set edges [list [expr {4 * $group + 1}] [expr {4 * $group + 2}] [expr {4 * $group + 17}]]
  create_generated_clock -name $name -source [get_ports clk_core] -edges $edges $gate_output
}

# tck
create_clock -name tck -period 20000 [get_ports tap_tck]

source [file join $here tct_common.tcl]

source [file join $here tct_scan.tcl]

# Core reset on the group clocks
# With scan_en at 1 the scan flops take their scan inputs, so the reset reaches their D
# pins only for capture, which bounds it (capture.sdc). It gets the same bound here.
set_max_delay 4000 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks clk_shift*]
# Shifting flops never sample these D pins, so the hold check has no meaning
set_false_path -hold -from [get_ports core_rst_n] -to [get_clocks clk_shift*]

source [file join $here tct_tap.tcl]
