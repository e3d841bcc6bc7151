# CTRL.STOP_ON_ERROR from spare cells. The registers' outputs are their inverted QN pins, so each literal below
# starts from the complement of the register that it names. The gates at the two cut pins come first, since the
# read data register's own path leaves the least room for wire. The error event comes from the write master's end
# of the strip, about 220 um from ring_enable, so two spare buffers at a third and two thirds of the way carry it.
#   gate: name, spare type, pins and their sources, and the registers whose centre it stands nearest (else the
#   centre of what it reads and feeds)
#   cut: register, pin, and the gate whose output it takes

set gates {
  {read_bit_1     AO21x1        {A1 read_low A2 read_index_1 B d:u_axil_slave.s_axil_rdata[1]}}
  {enable_next    AND2x2        {A d:u_registers.ring_enable B keep_enable}}
  {keep_enable    NAND2x1       {A stop B error_wire}}
  {error_wire     BUFx2         {A error_relay} {u_event_stage.data_out[1] u_registers.ring_enable u_registers.ring_enable}}
  {error_relay    BUFx2         {A any_error} {u_event_stage.data_out[1] u_event_stage.data_out[1] u_registers.ring_enable}}
  {any_error      NAND2x1       {A q:u_event_stage.data_out[1] B error_held} {u_event_stage.data_out[1]}}
  {error_held     flop_core_clk {D error_true} {u_event_stage.data_out[1]}}
  {error_true     INVx1         {A q:u_event_stage.data_out[1]}}

  {read_low       NOR2x1        {A no_read B read_high}}
  {read_index_1   AND2x2        {A q:u_axil_slave.read_index[1] B read_0}}
  {read_0         INVx1         {A q:u_axil_slave.read_index[0]}}
  {no_read        NAND2x1       {A read_ready B read_stop}}
  {read_high      NAND2x1       {A q:u_axil_slave.read_index[3] B q:u_axil_slave.read_index[2]}}
  {read_ready     NOR2x1        {A q:u_axil_slave.read_held B q:u_axil_slave.read_ripe}}
  {read_stop      NOR2x1        {A q:u_axil_slave.read_mapped B stop_on_error}}

  {stop_on_error  flop_reg_clk  {D stop_next} {u_registers.ring_enable u_axil_slave.write_data[1]}}
  {stop           INVx1         {A stop_on_error}}
  {stop_next      AND2x2        {A stop_select B q:u_reset.reg_reset}}
  {stop_select    AO22x1        {A1 ctrl_write A2 data_1 B1 ctrl_hold B2 stop}}
  {data_1         INVx1         {A q:u_axil_slave.write_data[1]}}
  {ctrl_hold      INVx1         {A ctrl_write}}
  {ctrl_write     NOR2x1        {A not_ctrl B not_index_1}}
  {not_ctrl       OR2x2         {A no_write B index_high}}
  {not_index_1    NAND2x1       {A q:u_axil_slave.write_index[1] B index_0}}
  {index_0        INVx1         {A q:u_axil_slave.write_index[0]}}
  {no_write       NAND2x1       {A both_held B mapped_byte0}}
  {index_high     NAND2x1       {A q:u_axil_slave.write_index[3] B q:u_axil_slave.write_index[2]}}
  {both_held      NOR2x1        {A q:u_axil_slave.address_held B q:u_axil_slave.data_held}}
  {mapped_byte0   NOR2x1        {A q:u_axil_slave.address_mapped B q:u_axil_slave.write_strobe[0]}}
}

# the flops' registers in the RTL, by which the equivalence job names them
set flop_registers {
  stop_on_error u_registers.stop_on_error
  error_held    error_held
}

set cuts {
  {u_registers.ring_enable      D enable_next}
  {u_axil_slave.s_axil_rdata[1] D read_bit_1}
}
