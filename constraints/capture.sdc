# copepod_tct scan capture mode (ps, fF)
set here [file dirname [info script]]
source [file join $here tct_lookup.tcl]

# Capture mode: scan_mode selects the group clocks and the reset bypass.
set_case_analysis 1 [get_ports scan_mode]

# clk_core
# It still clocks the phase counter, the scan enable register and the synchronizers.
create_clock -name clk_core -period 1000 [get_ports clk_core]

# clk_capture0 to clk_capture3
# Every group gate passes the rising edge of clk_core at core cycle 0 of every eight.
for {set k 0} {$k < 4} {incr k} {
  create_generated_clock -name clk_capture$k -source [get_ports clk_core] -edges {1 2 17} [group_gate_outputs $k]
}

# clk_capture_cfg0 to clk_capture_cfg2
# Each copy of the configuration gate passes its slice's group clock, and the registers
# below it sit deeper in the tree than the rest of the group. The copy's output gets a
# clock with the group's edges, as clk_cfg has in the functional modes, so that the
# AXI4-Lite pins count from the mean arrival at these registers. It is generated from
# clk_core, because with the group clock at the gate's clock pin as its source the
# timer ran for 40 minutes without returning.
set group_clock clk_capture
foreach copy [cfg_gate_groups $group_clock] {
  lassign $copy gate_output group name
  create_generated_clock -name $name -source [get_ports clk_core] -edges {1 2 17} $gate_output
}

# tck
create_clock -name tck -period 20000 [get_ports tap_tck]

source [file join $here tct_common.tcl]

source [file join $here tct_scan.tcl]

# Scan enable register
# scan_enable_q is the only load of scan_en and loads it only at the edge that ends phase
# 7 (tct_clock_reset), seven core cycles after the capture edge, so the tester's change
# has seven cycles. The testbench's tap run checks this in the capture mode: scan_en
# pulses that end before a phase-7 edge reach no group gate.
set_multicycle_path -setup -end 7 -from [get_ports scan_en]
# Hold stays at the capture edge that launched the change
set_multicycle_path -hold -end 6 -from [get_ports scan_en]

# Resets on the group clocks
# In scan mode the resets bypass their synchronizers and reach every flop. The registers
# on the group clocks sample only at capture pulses, 8 ns apart, and the tester changes
# the resets only between them, so half that period bounds these paths.
set outside $core_outside
set_input_delay {*}$outside -max 0 [get_ports cfg_rst_n]
set_input_delay {*}$outside -min 0 [get_ports cfg_rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}] -to [get_clocks clk_capture*]
# Static between capture pulses, so the hold check has no meaning
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}] -to [get_clocks clk_capture*]

source [file join $here tct_tap.tcl]
