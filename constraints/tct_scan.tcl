# Port budgets on the group clocks, for the shift and capture modes
# Chain k belongs to group k modulo 4. Set group_clock before sourcing (clk_shift or clk_capture).
foreach clock [get_clocks $group_clock*] {
  set clock_outside([get_name $clock]) [at_mean_arrival [get_name $clock]]
}
set core_outside [at_mean_arrival clk_core]

# Scan chains on the group clocks
for {set group 0} {$group < 4} {incr group} {
  set outside $clock_outside($group_clock$group)
  set inputs {}
  set outputs {}
  for {set chain $group} {$chain < 32} {incr chain 4} {
    lappend inputs "scan_in\[$chain\]"
    lappend outputs "scan_out\[$chain\]"
  }
  set_input_delay {*}$outside -max 3500 [get_ports $inputs]
  set_input_delay {*}$outside -min 0 [get_ports $inputs]
  set_output_delay {*}$outside -max 3500 [get_ports $outputs]
  set_output_delay {*}$outside -min 0 [get_ports $outputs]
}

# Scan enables on clk_core
# scan_en reaches only the scan enable register, which runs on the ungated clk_core.
# scan_mode is held by case analysis and counts from the same clock.
set outside $core_outside
set_input_delay {*}$outside -max 3500 [get_ports {scan_en scan_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_mode}]

# Core reset on clk_core
# In scan mode core_rst_n bypasses its synchronizer. The phase counter and the scan
# enable registers take its rise at the next clk_core edge, which ends phase 0 and
# places every group's shift edges, so these paths keep a single-cycle setup and hold.
# The tester drives the pin from the rising edge of clk_core, settled by 450 ps.
set_input_delay {*}$outside -max 450 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# Functional pins on the group clocks
# The registers behind a pin follow the slices, not the interface, so one pin can reach
# several groups, and the AXI4-Lite pins reach the configuration clocks. A pin gets its
# budget against each clock of its registers. Unread inputs and constant outputs reach
# no register and count from clk_core.
proc group_budget {ports input_delay output_delay} {
  foreach port $ports {
    set clocks {}
    foreach clock [port_clocks $port "^$::group_clock"] {
      lappend clocks $::clock_outside($clock)
    }
    if {![llength $clocks]} {
      set clocks [list $::core_outside]
    }
    set add {}
    foreach outside $clocks {
      if {[get_property $port direction] eq "input"} {
        set_input_delay {*}$outside -max $input_delay {*}$add $port
        set_input_delay {*}$outside -min 0 -add_delay $port
      } else {
        set_output_delay {*}$outside -max $output_delay {*}$add $port
        set_output_delay {*}$outside -min 0 -add_delay $port
      }
      set add -add_delay
    }
  }
}

# North interface
group_budget [get_ports n_*] 450 400

# South channel links
group_budget [get_ports s_*] 350 400

# Phase of clk_cfg, at the configuration clock gates
group_budget [get_ports cfg_clk_en] 450 {}

# AXI4-Lite
group_budget [get_ports axi_*] 900 900
