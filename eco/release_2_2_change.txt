# Release 2.2 on release 2.1's routed top: the parser's packet state goes to
# idle on a data beat taken at n = 1,023 (specification, section Release 2.2).
# Each line moves one pin onto a net, which is made if it is new. Slot 1 is
# the spare cluster nearest the touched cells, slot 2 the next one
# (eco/choose_spares.tcl). The spares' pins that no line names keep their ties.
#
# Design nets read, as the routed netlist has them
#   _09985_  NAND of index[8:0], the latest of them
#   net9977  index[9]
#   _08399_  beat_start inverted
#   _08406_  beat_pop inverted
#   _08395_  in_data (not waiting for a start, mode data)
#   _14583_  next state of mode[0]
#   _14587_  next state of mode[1]
#
# The index's NAND comes last on the path, so it reaches each mode register
# through one gate: mode[i] = next[i] | (payload pop & index[9] & index[8:0]
# all ones), drawn as OAI22(~next[i], 0, ~(payload pop & index[9]), _09985_).

# PAYLOAD BEAT OF A DATA FRAME TAKEN AT INDEX 512 OR ABOVE
1 nand2_0 A  _08399_
1 nand2_0 B  _08395_
1 nand2_0 Y  eco_payload_n
1 nor2_0  A  _08406_
1 nor2_0  B  eco_payload_n
1 nor2_0  Y  eco_payload_pop
1 nand2_1 A  eco_payload_pop
1 nand2_1 B  net9977
1 nand2_1 Y  eco_payload_pop_high_n

# MODE[0] TO IDLE
1 inv_0   A  _14583_
1 inv_0   Y  eco_mode_next_0_n
1 oai22   A1 eco_mode_next_0_n
1 oai22   B1 eco_payload_pop_high_n
1 oai22   B2 _09985_
1 oai22   Y  eco_mode_next_0
- {u_parser.mode[0]$_DFFE_PP_} D eco_mode_next_0

# MODE[1] TO IDLE
2 inv_0   A  _14587_
2 inv_0   Y  eco_mode_next_1_n
2 oai22   A1 eco_mode_next_1_n
2 oai22   B1 eco_payload_pop_high_n
2 oai22   B2 _09985_
2 oai22   Y  eco_mode_next_1
- {u_parser.mode[1]$_DFFE_PP_} D eco_mode_next_1
