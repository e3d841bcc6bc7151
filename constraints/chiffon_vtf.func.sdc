# Chiffon-VTF top, functional mode (ps, fF)

# core_clk
create_clock -name core_clk -period 740.7 -waveform {0 370.35} [get_ports core_clk]

# reg_clk
# reg_clk is core_clk divided by two outside the block and shares its time origin, so every crossing
# between the two is timed as a synchronous path of one core period. No clock groups, no multicycle paths.
create_clock -name reg_clk -period 1481.4 -waveform {0 740.7} [get_ports reg_clk]

# Uncertainty
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Scan shift is off in this mode. The shift mode times the scan paths with scan_en at 1.
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so they get 10%. They are seen only in flat timing across the levels.
set srams [get_lib_cells -quiet */fakeram*]
if {[llength $srams]} {
    set_timing_derate -cell_delay -early 0.90 $srams
    set_timing_derate -cell_delay -late 1.10 $srams
}

# Port groups
set smp_in [get_ports {smp_valid smp_data[*] smp_last}]
set smp_out [get_ports smp_ready]
set rec_in [get_ports {rec_valid rec_data[*] rec_last}]
set rec_out [get_ports rec_ready]
set axi_in [get_ports {m_axi_awready m_axi_wready m_axi_bvalid m_axi_bresp[*]}]
set axi_out [get_ports {m_axi_awvalid m_axi_awaddr[*] m_axi_awlen[*] m_axi_awsize[*] m_axi_awburst[*]
    m_axi_wvalid m_axi_wdata[*] m_axi_wstrb[*] m_axi_wlast m_axi_bready}]
set axil_in [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
    s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set axil_out [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready
    s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
# Chain 3 holds the top's reg_clk registers, so its ports are timed on reg_clk (interface specification, Scan).
proc ports_except {ports name} {
    set kept {}
    foreach port $ports { if {[get_full_name $port] ne $name} { lappend kept $port } }
    return $kept
}
set scan_in_ports [ports_except [get_ports {scan_en scan_in[*]}] {scan_in[3]}]
set scan_out_ports [get_ports scan_out[*]]
set reg_chain_in [get_ports {scan_in[3]}]
set reg_chain_out [get_ports {scan_out[3]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 $smp_out
set_load 10 $rec_out
set_load 6 $axi_out
set_load 10 $axil_out
set_load 10 $scan_out_ports

# Budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# Sample link
set_input_delay {*}$core_outside -max 260 $smp_in
set_input_delay {*}$core_outside -min 0 $smp_in
set_output_delay {*}$core_outside -max 260 $smp_out
set_output_delay {*}$core_outside -min 0 $smp_out

# Setup record link
set_input_delay {*}$core_outside -max 370 $rec_in
set_input_delay {*}$core_outside -min 0 $rec_in
set_output_delay {*}$core_outside -max 370 $rec_out
set_output_delay {*}$core_outside -min 0 $rec_out

# AXI4 write master
set_input_delay {*}$core_outside -max 300 $axi_in
set_input_delay {*}$core_outside -min 0 $axi_in
set_output_delay {*}$core_outside -max 300 $axi_out
set_output_delay {*}$core_outside -min 0 $axi_out

# AXI4-Lite slave
set_input_delay {*}$reg_outside -max 740 $axil_in
set_input_delay {*}$reg_outside -min 0 $axil_in
set_output_delay {*}$reg_outside -max 740 $axil_out
set_output_delay {*}$reg_outside -min 0 $axil_out

# Resets
set_input_delay {*}$core_outside -max 370.35 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$reg_outside -max 740.7 [get_ports reg_rst_n]
set_input_delay {*}$reg_outside -min 0 [get_ports reg_rst_n]

# Scan
set_input_delay {*}$core_outside -max 370.35 $scan_in_ports
set_input_delay {*}$core_outside -min 0 $scan_in_ports
set_output_delay {*}$core_outside -max 370.35 [ports_except $scan_out_ports {scan_out[3]}]
set_output_delay {*}$core_outside -min 0 [ports_except $scan_out_ports {scan_out[3]}]
set_input_delay {*}$reg_outside -max 740.7 $reg_chain_in
set_input_delay {*}$reg_outside -min 0 $reg_chain_in
set_output_delay {*}$reg_outside -max 740.7 $reg_chain_out
set_output_delay {*}$reg_outside -min 0 $reg_chain_out

# With scan_en at 0 the partitions' chain inputs feed only scan flops that take D, and nothing outside
# captures scan_out, so neither carries data in this mode. The shift mode times both.
set partition_chain_in [get_pins {u_lane*/scan_in[*] u_dedupe/scan_in[*]}]
set_false_path -to $partition_chain_in
set_false_path -to $scan_out_ports

# The top's own chain inputs (scan_in[0] to [3]) reach only their first flops' SI pins, which scan_en at 0 leaves
# unselected (make equivalence-chiffon_vtf proves it with scan_en held at 0). Their hold stays timed, because the
# flow pads these first links from this file and the shift mode checks the same hold.
set top_chain_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_false_path -setup -from $top_chain_in
