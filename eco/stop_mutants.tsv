# file	text	replacement	change; each must make a STOP case fail
vtf_top_registers.sv	if (stop_on_error && error_event) begin	if (1'b0) begin	the clear term dropped
vtf_top_registers.sv	if (stop_on_error && error_event) begin	if (stop_on_error && error_event && !(write_enable && write_index == CTRL && write_strobe[0])) begin	a CTRL write in the clearing cycle wins over the clear
chiffon_vtf.sv	assign error_event = control_events[1] || error_held;	assign error_event = control_events[1];	error_held not used
vtf_top_registers.sv	CTRL: read_data = {30'd0, stop_on_error, ring_enable};	CTRL: read_data = {29'd0, stop_on_error, 1'b0, ring_enable};	STOP_ON_ERROR read back in bit 2
vtf_top_registers.sv	CTRL: read_data = {30'd0, stop_on_error, ring_enable};	CTRL: read_data = {30'd0, ring_enable, stop_on_error};	the two CTRL bits read back swapped
vtf_top_registers.sv	stop_on_error <= write_data[1];	stop_on_error <= write_strobe[1] ? write_data[1] : stop_on_error;	STOP_ON_ERROR written only with byte 1 strobed too
vtf_top_registers.sv	if (write_strobe[0]) begin	if (1'b1) begin	CTRL written whatever the strobes
vtf_top_registers.sv	stop_on_error <= 1'b0;	stop_on_error <= stop_on_error;	no register reset of STOP_ON_ERROR
vtf_top_registers.sv	if (stop_on_error && error_event) begin	if ((write_enable && write_index == CTRL && write_strobe[0] ? write_data[1] : stop_on_error) && error_event) begin	the written STOP_ON_ERROR decides the clear in its own cycle
vtf_top_registers.sv	if (stop_on_error && error_event) begin	if (error_event) begin	the clear without STOP_ON_ERROR
vtf_top_registers.sv	if (stop_on_error && error_event) begin	if (stop_on_error && error_event) begin stop_on_error <= 1'b0;	the clear also clears STOP_ON_ERROR
chiffon_vtf.sv	error_held <= control_events[1];	error_held <= error_event;	error_held holds itself
chiffon_vtf.sv	assign error_event = control_events[1] || error_held;	assign error_event = master_events[1] || error_held;	the event taken a core cycle early, before the pipe stage
chiffon_vtf.sv	assign error_event = control_events[1] || error_held;	assign error_event = error_held;	the event a core cycle late, from error_held alone
