# The LIMIT register of the lane (word 0x00A, byte offset 0x028) as gates
# on the spare cells of the routed lane.
#
# A gate is a name, the start of the spare's cell name (its function, or a
# function and a drive), its input pins with their signals, the new net that its output drives, and the clusters
# that may give the spare (any if empty). A signal is one of
#   {qn REGISTER}     the net on a register's inverted output
#   {q REGISTER}      the register's true value, at the inverter on its QN
#                     that feeds the register's own data gate
#   {hold REGISTER}   the hold select of the register's data gate: the other
#                     pin of the product term that holds the register's value
#   {hold_n REGISTER} the hold select's complement, the input of the inverter
#                     that drives the hold select
#   {input REGISTER}  the input of the register's data gate with the most
#                     setup slack
#   low               the tie-low net of the spare's own cluster
#   a new net's name
#
# The flops are scan flops with QN only, so each register's inverted value is
# at hand and its true value needs an inverter.

# Word 0x00A: address bits 3 and 1 high, the rest low. Each address bit is
# taken by a small gate in the cluster next to its flop, since the address
# flops start the register bus's longest paths, and the AND-OR spares there
# are kept for the read data. The read also needs a valid, non-write access;
# the error needs a valid access only.
set change_gates {
  address_high      NOR2  {A {qn u_registers.port_addr[3]} B {qn u_registers.port_addr[1]}} address_high {c10}
  address_west_set  NAND2 {A {qn u_registers.port_addr[0]} B {qn u_registers.port_addr[9]}} address_west_set {c10}
  address_edge_set  NAND2 {A {qn u_registers.port_addr[2]} B {qn u_registers.port_addr[8]}} address_edge_set {c09}
  address_east_set  NAND2 {A {qn u_registers.port_addr[4]} B {qn u_registers.port_addr[5]}} address_east_set {c11}
  address_far_set   AOI21 {A1 {qn u_registers.port_addr[6]} A2 {qn u_registers.port_addr[7]} B low} address_far_set {c11}
  address_east      NOR2  {A address_east_set B address_far_set} address_east {c11}
  port_valid        INV   {A {qn u_registers.port_valid}} port_valid {c11}
  address_low       NOR2  {A address_west_set B address_edge_set} address_low {}
  east_valid        AO32  {A1 address_east A2 port_valid A3 port_valid B1 low B2 low} east_valid {c12 c02 c13 c03}
  east_read         AO32  {A1 address_east A2 port_valid A3 {qn u_registers.port_write} B1 low B2 low} east_read {c12 c02 c13 c03}
  limit_hit         AO32  {A1 address_high A2 address_low A3 east_valid B1 low B2 low} limit_hit {c12 c02 c13 c03}
  limit_access      AO32  {A1 address_high A2 address_low A3 east_read B1 low B2 low} limit_access {c12 c02 c13 c03}
  limit_read        BUFx4 {A limit_access} limit_read {}
  limit_skip        INV   {A limit_read} limit_skip {}
  limit_miss        INV   {A limit_hit} limit_miss {}
  error_next        AO32  {A1 {input u_registers.rb_error} A2 limit_miss A3 limit_miss B1 low B2 low} error_next {c12 c02 c13 c03 c04}
}

# The error response of the word is cleared at the error's data gate, an
# AND, on its input with the most slack. A splice moves pins to a new net:
# the input kind moves that one pin, the hold kind both pins of the hold
# term (the hold select and the register's value).
set change_splices {
  u_registers.rb_error input error_next
}

# Read data: bits 6:0 the upper bound, bits 15:8 the lower bound's
# magnitude. A register's data gate loads new data or holds its value, and
# read data has no room on the load side. The read therefore enters on the
# hold side: both pins of the hold term take (read and bound) or (hold and
# value), since hold is low in every cycle that loads the register. The
# value also drives the register's output port, so its gate must stand on
# the value's way to the port (the clusters of the west row) or next to the
# flop (an OAI22 on the inverted value, where the spares are too few).
set change_bounds {}
for {set bit 0} {$bit < 7} {incr bit} {
  lappend change_bounds $bit "u_limit.upper\[$bit\]"
}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend change_bounds [expr {$bit + 8}] "u_limit.lower\[$bit\]"
}
set change_inverted_value {5 13}
foreach {bit bound} $change_bounds {
  set register "u_registers.rb_rdata\[$bit\]"
  if {$bit in $change_inverted_value} {
    lappend change_gates \
      read_data_$bit OAI22 [list A1 limit_skip A2 [list qn $bound] B1 [list hold_n $register] B2 [list qn $register]] read_data_$bit {c11}
  } else {
    lappend change_gates \
      read_data_$bit AO32 [list A1 limit_read A2 bound_$bit A3 bound_$bit B1 [list hold $register] B2 [list q $register]] read_data_$bit {c11 c10 c09 c01 c00} \
      bound_$bit INV [list A [list qn $bound]] bound_$bit {}
  }
  lappend change_splices $register hold read_data_$bit
}
