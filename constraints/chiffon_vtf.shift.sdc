# Chiffon-VTF top, scan shift mode (ps, fF)

# Shift clocks
# Both clock ports carry the 100 MHz shift clock. Chains never mix core_clk and reg_clk registers, so the two clocks
# meet only on capture paths, which this mode does not judge.
create_clock -name core_clk -period 10000 -waveform {0 5000} [get_ports core_clk]
create_clock -name reg_clk -period 10000 -waveform {0 5000} [get_ports reg_clk]

# Uncertainty
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# scan_en is left free, so that its own transitions are timed. It switches only in cycles of the scan clock:
# it falls after the last shift edge, settles before the capture edge, and rises again before the next shift
# edge. Its input delay below (0 to 4 ns after the tester's edge) is checked for setup at the next edge and for
# hold at the same edge, at every scan flop's SE pin and every clock gate's SE pin, rising and falling. With
# the enable free, the flops' D paths are timed at the scan clock too, which the functional mode already
# covers at full speed.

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
# Chain 3 holds the top's reg_clk registers, so its ports are timed on reg_clk (interface specification, Scan).
proc ports_except {ports name} {
    set kept {}
    foreach port $ports { if {[get_full_name $port] ne $name} { lappend kept $port } }
    return $kept
}
set core_in [ports_except [get_ports {core_rst_n scan_en scan_in[*] smp_valid smp_data[*] smp_last rec_valid rec_data[*] rec_last
    m_axi_awready m_axi_wready m_axi_bvalid m_axi_bresp[*]}] {scan_in[3]}]
set core_out [ports_except [get_ports {scan_out[*] smp_ready rec_ready m_axi_awvalid m_axi_awaddr[*] m_axi_awlen[*] m_axi_awsize[*]
    m_axi_awburst[*] m_axi_wvalid m_axi_wdata[*] m_axi_wstrb[*] m_axi_wlast m_axi_bready}] {scan_out[3]}]
set reg_in [get_ports {reg_rst_n scan_in[3] s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
    s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set reg_out [get_ports {scan_out[3] s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready
    s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# core_clk ports
set_input_delay {*}$core_outside -max 4000 $core_in
set_input_delay {*}$core_outside -min 0 $core_in
set_output_delay {*}$core_outside -max 4000 $core_out
set_output_delay {*}$core_outside -min 0 $core_out

# reg_clk ports
set_input_delay {*}$reg_outside -max 4000 $reg_in
set_input_delay {*}$reg_outside -min 0 $reg_in
set_output_delay {*}$reg_outside -max 4000 $reg_out
set_output_delay {*}$reg_outside -min 0 $reg_out
