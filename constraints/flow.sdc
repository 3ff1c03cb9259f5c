# copepod_tct constraints for synthesis and placement (ps, fF)

# scan_mode and scan_en are left free, so that the flow also repairs the paths that
# only the scan modes use.
source [file join [file dirname [info script]] tct_functional.tcl]

# Scan pins
# The scan modes time scan_in and scan_out on group clocks of eight core cycles, and
# sample scan_en seven core cycles after the capture edge (shift.sdc, capture.sdc).
# Here, on clk_core, they get the same windows, with hold at the launching edge. Both
# multipliers count core cycles at the port's end: the chains also reach clk_cfg
# registers, and with setup counted in their 2 ns cycles and hold in core cycles, run
# r12 read a hold requirement of 7 ns from scan_in[1] into axi_arready.
set_multicycle_path -setup -start 8 -from [get_ports scan_in*]
set_multicycle_path -hold -start 7 -from [get_ports scan_in*]
set_multicycle_path -setup -end 8 -to [get_ports scan_out*]
set_multicycle_path -hold -end 7 -to [get_ports scan_out*]
set_multicycle_path -setup -end 7 -from [get_ports scan_en]
set_multicycle_path -hold -end 6 -from [get_ports scan_en]

# Test pins
# scan_mode is static in every mode, and in scan mode the resets bypass their
# synchronizers but change only between capture pulses, 8 ns apart. Half that period
# bounds these paths here, where the modes' case analysis is missing. scan_mode gets
# the same 4 ns after its 3.5 ns input delay.
set_max_delay 4000 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
# The phase counter and the scan enable registers take core_rst_n in one core cycle in
# the scan modes, after the tester's 450 ps (tct_scan.tcl). The functional input delay of
# 0 stays, because a larger one would also count against the synchronizer's bound, so
# the 450 ps are added to the cycle here.
set_max_delay 1450 -from [get_ports core_rst_n] -to [phase_inputs]
set_max_delay 7500 -ignore_clock_latency -from [get_ports scan_mode]
# Static while the flops sample them, so the hold check has no meaning
set_false_path -hold -from [get_ports scan_mode]
