# REVISION 1
# _24088_ is the own net of the tie-high of bit 0 and has no load.
eco_connect _43866_ A2 _24088_

# FRAME TAG REGISTER
# The new flops keep SCE and SCD on their ties and stay off the scan chains.
eco_connect spare_ring_mux2_1_0 S _22891_
eco_connect spare_ring_mux2_1_0 A0 u_ring_registers.frame_tag
eco_connect spare_ring_mux2_1_0 A1 fanout_tree_27_net
eco_connect spare_ring_mux2_1_0 X u_ring_registers.frame_tag_next
eco_connect spare_ring_sdfrbpq_1_0 D u_ring_registers.frame_tag_next
eco_connect spare_ring_sdfrbpq_1_0 CLK clknet_leaf_17__01367_
eco_connect spare_ring_sdfrbpq_1_0 RESET_B net13867
eco_connect spare_ring_sdfrbpq_1_0 Q u_ring_registers.frame_tag

# FRAME TAG READ
# The read mux gives bit 2 inverted, as the AND of _21349_ and _21377_ inside the A21O
# _44003_. Its A2 takes that AND less the CONTROL term, and A1 stays on _21349_, which
# the new term already holds.
eco_connect spare_ring_nand2_1_0 A _21349_
eco_connect spare_ring_nand2_1_0 B _21377_
eco_connect spare_ring_nand2_1_0 Y u_ring_registers.read_data_2_base
eco_connect spare_ring_a21oi_1_0 A1 _21293_
eco_connect spare_ring_a21oi_1_0 A2 u_ring_registers.frame_tag
eco_connect spare_ring_a21oi_1_0 B1 u_ring_registers.read_data_2_base
eco_connect spare_ring_a21oi_1_0 Y u_ring_registers.read_data_2_n
eco_connect _44003_ A2 u_ring_registers.read_data_2_n

# CROSSING COPIES
eco_connect spare_ring_sdfrbpq_1_1 D u_ring_registers.frame_tag
eco_connect spare_ring_sdfrbpq_1_1 CLK clknet_leaf_37__01329_
eco_connect spare_ring_sdfrbpq_1_1 RESET_B net13867
eco_connect spare_ring_sdfrbpq_1_1 Q u_ring_crossing.config_hold_frame_tag
eco_connect spare_ring_sdfrbpq_1_2 D u_ring_crossing.config_hold_frame_tag
eco_connect spare_ring_sdfrbpq_1_2 CLK clknet_leaf_4__01325_
eco_connect spare_ring_sdfrbpq_1_2 RESET_B fanout_tree_2151_net
eco_connect spare_ring_sdfrbpq_1_2 Q u_ring_crossing.cfg_frame_tag

# FRAME-END COUNT
# A bit is the XOR of its count and carry, which holds it between frame ends. A mux
# that the count bit switches between the carry and its inverse stands in for the
# second XOR of a cluster, and an A21OI with B1 on its tie for a second NAND2.
eco_connect spare_grid_4_2_xor2_1_0 A u_result_output.frame_end
eco_connect spare_grid_4_2_xor2_1_0 B {u_frame_pass.frame_end_count\[0\]}
eco_connect spare_grid_4_2_xor2_1_0 X {u_frame_pass.frame_end_count_next\[0\]}
eco_connect spare_grid_4_2_nand2_1_0 A u_result_output.frame_end
eco_connect spare_grid_4_2_nand2_1_0 B {u_frame_pass.frame_end_count\[0\]}
eco_connect spare_grid_4_2_nand2_1_0 Y {u_frame_pass.frame_end_carry_n\[1\]}
eco_connect spare_grid_4_2_inv_1_0 A {u_frame_pass.frame_end_carry_n\[1\]}
eco_connect spare_grid_4_2_inv_1_0 Y {u_frame_pass.frame_end_carry\[1\]}
eco_connect spare_grid_4_2_mux2_1_0 S {u_frame_pass.frame_end_count\[1\]}
eco_connect spare_grid_4_2_mux2_1_0 A0 {u_frame_pass.frame_end_carry\[1\]}
eco_connect spare_grid_4_2_mux2_1_0 A1 {u_frame_pass.frame_end_carry_n\[1\]}
eco_connect spare_grid_4_2_mux2_1_0 X {u_frame_pass.frame_end_count_next\[1\]}
eco_connect spare_grid_4_2_a21oi_1_0 A1 {u_frame_pass.frame_end_carry\[1\]}
eco_connect spare_grid_4_2_a21oi_1_0 A2 {u_frame_pass.frame_end_count\[1\]}
eco_connect spare_grid_4_2_a21oi_1_0 Y {u_frame_pass.frame_end_carry_n\[2\]}
eco_connect spare_grid_4_2_inv_4_0 A {u_frame_pass.frame_end_carry_n\[2\]}
eco_connect spare_grid_4_2_inv_4_0 Y {u_frame_pass.frame_end_carry\[2\]}
eco_connect spare_grid_4_2_sdfrbpq_1_0 D {u_frame_pass.frame_end_count_next\[0\]}
eco_connect spare_grid_4_2_sdfrbpq_1_0 CLK clknet_leaf_18__01460_
eco_connect spare_grid_4_2_sdfrbpq_1_0 RESET_B fanout_tree_2329_net
eco_connect spare_grid_4_2_sdfrbpq_1_0 Q {u_frame_pass.frame_end_count\[0\]}
eco_connect spare_grid_4_2_sdfrbpq_1_1 D {u_frame_pass.frame_end_count_next\[1\]}
eco_connect spare_grid_4_2_sdfrbpq_1_1 CLK clknet_leaf_18__01460_
eco_connect spare_grid_4_2_sdfrbpq_1_1 RESET_B net13922
eco_connect spare_grid_4_2_sdfrbpq_1_1 Q {u_frame_pass.frame_end_count\[1\]}
eco_connect spare_grid_5_2_xor2_1_0 A {u_frame_pass.frame_end_count\[2\]}
eco_connect spare_grid_5_2_xor2_1_0 B {u_frame_pass.frame_end_carry\[2\]}
eco_connect spare_grid_5_2_xor2_1_0 X {u_frame_pass.frame_end_count_next\[2\]}
eco_connect spare_grid_5_2_nand2_1_0 A {u_frame_pass.frame_end_carry\[2\]}
eco_connect spare_grid_5_2_nand2_1_0 B {u_frame_pass.frame_end_count\[2\]}
eco_connect spare_grid_5_2_nand2_1_0 Y {u_frame_pass.frame_end_carry_n\[3\]}
eco_connect spare_grid_5_2_inv_1_0 A {u_frame_pass.frame_end_carry_n\[3\]}
eco_connect spare_grid_5_2_inv_1_0 Y {u_frame_pass.frame_end_carry\[3\]}
eco_connect spare_grid_5_2_mux2_1_0 S {u_frame_pass.frame_end_count\[3\]}
eco_connect spare_grid_5_2_mux2_1_0 A0 {u_frame_pass.frame_end_carry\[3\]}
eco_connect spare_grid_5_2_mux2_1_0 A1 {u_frame_pass.frame_end_carry_n\[3\]}
eco_connect spare_grid_5_2_mux2_1_0 X {u_frame_pass.frame_end_count_next\[3\]}
eco_connect spare_grid_5_2_sdfrbpq_1_0 D {u_frame_pass.frame_end_count_next\[2\]}
eco_connect spare_grid_5_2_sdfrbpq_1_0 CLK clknet_leaf_17__01333_
eco_connect spare_grid_5_2_sdfrbpq_1_0 RESET_B net8981
eco_connect spare_grid_5_2_sdfrbpq_1_0 Q {u_frame_pass.frame_end_count\[2\]}
eco_connect spare_grid_5_2_sdfrbpq_1_1 D {u_frame_pass.frame_end_count_next\[3\]}
eco_connect spare_grid_5_2_sdfrbpq_1_1 CLK clknet_leaf_17__01333_
eco_connect spare_grid_5_2_sdfrbpq_1_1 RESET_B net8981
eco_connect spare_grid_5_2_sdfrbpq_1_1 Q {u_frame_pass.frame_end_count\[3\]}

# PASS TAG VALUE
# A mux with A0 on its tie is the AND of the core copy of FRAME_TAG and the next count.
# The pass tag loads only at a frame end, when the next count is the incremented one.
eco_connect spare_grid_4_2_mux2_1_1 S u_ring_crossing.cfg_frame_tag
eco_connect spare_grid_4_2_mux2_1_1 A1 {u_frame_pass.frame_end_count_next\[0\]}
eco_connect spare_grid_4_2_mux2_1_1 X {u_frame_pass.pass_tag_next\[0\]}
eco_connect spare_grid_4_2_mux2_1_2 S u_ring_crossing.cfg_frame_tag
eco_connect spare_grid_4_2_mux2_1_2 A1 {u_frame_pass.frame_end_count_next\[1\]}
eco_connect spare_grid_4_2_mux2_1_2 X {u_frame_pass.pass_tag_next\[1\]}
eco_connect spare_grid_5_2_mux2_1_1 S u_ring_crossing.cfg_frame_tag
eco_connect spare_grid_5_2_mux2_1_1 A1 {u_frame_pass.frame_end_count_next\[2\]}
eco_connect spare_grid_5_2_mux2_1_1 X {u_frame_pass.pass_tag_next\[2\]}
eco_connect spare_grid_5_2_mux2_1_2 S u_ring_crossing.cfg_frame_tag
eco_connect spare_grid_5_2_mux2_1_2 A1 {u_frame_pass.frame_end_count_next\[3\]}
eco_connect spare_grid_5_2_mux2_1_2 X {u_frame_pass.pass_tag_next\[3\]}

# PASS TAG
# _21803_ is the NAND of frame_end and state == IDLE that the pass sequence has.
eco_connect spare_grid_4_1_mux2_1_0 S _21803_
eco_connect spare_grid_4_1_mux2_1_0 A0 {u_frame_pass.pass_tag_next\[0\]}
eco_connect spare_grid_4_1_mux2_1_0 A1 {u_frame_pass.pass_tag\[0\]}
eco_connect spare_grid_4_1_mux2_1_0 X {u_frame_pass.pass_tag_d\[0\]}
eco_connect spare_grid_4_1_sdfrbpq_1_0 D {u_frame_pass.pass_tag_d\[0\]}
eco_connect spare_grid_4_1_sdfrbpq_1_0 CLK clknet_leaf_24__01333_
eco_connect spare_grid_4_1_sdfrbpq_1_0 RESET_B fanout_tree_2526_net
eco_connect spare_grid_4_1_sdfrbpq_1_0 Q {u_frame_pass.pass_tag\[0\]}
eco_connect spare_grid_4_1_mux2_1_1 S _21803_
eco_connect spare_grid_4_1_mux2_1_1 A0 {u_frame_pass.pass_tag_next\[1\]}
eco_connect spare_grid_4_1_mux2_1_1 A1 {u_frame_pass.pass_tag\[1\]}
eco_connect spare_grid_4_1_mux2_1_1 X {u_frame_pass.pass_tag_d\[1\]}
eco_connect spare_grid_4_1_sdfrbpq_1_1 D {u_frame_pass.pass_tag_d\[1\]}
eco_connect spare_grid_4_1_sdfrbpq_1_1 CLK clknet_leaf_24__01333_
eco_connect spare_grid_4_1_sdfrbpq_1_1 RESET_B net12345
eco_connect spare_grid_4_1_sdfrbpq_1_1 Q {u_frame_pass.pass_tag\[1\]}
eco_connect spare_grid_5_1_mux2_1_0 S _21803_
eco_connect spare_grid_5_1_mux2_1_0 A0 {u_frame_pass.pass_tag_next\[2\]}
eco_connect spare_grid_5_1_mux2_1_0 A1 {u_frame_pass.pass_tag\[2\]}
eco_connect spare_grid_5_1_mux2_1_0 X {u_frame_pass.pass_tag_d\[2\]}
eco_connect spare_grid_5_1_sdfrbpq_1_0 D {u_frame_pass.pass_tag_d\[2\]}
eco_connect spare_grid_5_1_sdfrbpq_1_0 CLK clknet_leaf_23__01333_
eco_connect spare_grid_5_1_sdfrbpq_1_0 RESET_B net12626
eco_connect spare_grid_5_1_sdfrbpq_1_0 Q {u_frame_pass.pass_tag\[2\]}
eco_connect spare_grid_5_1_mux2_1_1 S _21803_
eco_connect spare_grid_5_1_mux2_1_1 A0 {u_frame_pass.pass_tag_next\[3\]}
eco_connect spare_grid_5_1_mux2_1_1 A1 {u_frame_pass.pass_tag\[3\]}
eco_connect spare_grid_5_1_mux2_1_1 X {u_frame_pass.pass_tag_d\[3\]}
eco_connect spare_grid_5_1_sdfrbpq_1_1 D {u_frame_pass.pass_tag_d\[3\]}
eco_connect spare_grid_5_1_sdfrbpq_1_1 CLK clknet_leaf_23__01333_
eco_connect spare_grid_5_1_sdfrbpq_1_1 RESET_B net12626
eco_connect spare_grid_5_1_sdfrbpq_1_1 Q {u_frame_pass.pass_tag\[3\]}

# CLOSING TAG LOAD
# cut && !close_pending, as the NOR of ~cut (_22765_) and close_pending (_04378_).
eco_connect spare_map_nor2_1_0 A _22765_
eco_connect spare_map_nor2_1_0 B _04378_
eco_connect spare_map_nor2_1_0 Y u_frame_pass.u_map_stream.closing_load

# TAG BIT 0
# The packet tag mux selects on ~start and the push mux on close_push, each on a net
# of that signal's buffer tree with room. With no fourth mux in a cluster, the output
# register takes INV(A21OI(~select, push tag, old AND2)), ~select again from its tree.
eco_connect spare_map_mux2_1_3 S net13765
eco_connect spare_map_mux2_1_3 A0 {u_frame_pass.pass_tag\[0\]}
eco_connect spare_map_mux2_1_3 A1 {u_frame_pass.u_map_stream.packet_tag\[0\]}
eco_connect spare_map_mux2_1_3 X {u_frame_pass.u_map_stream.packet_tag_d\[0\]}
eco_connect spare_map_sdfrbpq_1_2 D {u_frame_pass.u_map_stream.packet_tag_d\[0\]}
eco_connect spare_map_sdfrbpq_1_2 CLK clknet_leaf_2__01462_
eco_connect spare_map_sdfrbpq_1_2 RESET_B fanout_tree_2322_net
eco_connect spare_map_sdfrbpq_1_2 Q {u_frame_pass.u_map_stream.packet_tag\[0\]}
eco_connect spare_map_mux2_1_4 S u_frame_pass.u_map_stream.closing_load
eco_connect spare_map_mux2_1_4 A0 {u_frame_pass.u_map_stream.closing_tag\[0\]}
eco_connect spare_map_mux2_1_4 A1 {u_frame_pass.u_map_stream.packet_tag\[0\]}
eco_connect spare_map_mux2_1_4 X {u_frame_pass.u_map_stream.closing_tag_d\[0\]}
eco_connect spare_map_sdfrbpq_1_3 D {u_frame_pass.u_map_stream.closing_tag_d\[0\]}
eco_connect spare_map_sdfrbpq_1_3 CLK clknet_leaf_2__01462_
eco_connect spare_map_sdfrbpq_1_3 RESET_B fanout_tree_2322_net
eco_connect spare_map_sdfrbpq_1_3 Q {u_frame_pass.u_map_stream.closing_tag\[0\]}
eco_connect spare_map_mux2_1_5 S fanout_tree_651_net
eco_connect spare_map_mux2_1_5 A0 {u_frame_pass.u_map_stream.packet_tag\[0\]}
eco_connect spare_map_mux2_1_5 A1 {u_frame_pass.u_map_stream.closing_tag\[0\]}
eco_connect spare_map_mux2_1_5 X {u_frame_pass.u_map_stream.push_tag\[0\]}
eco_connect {u_frame_pass.u_map_stream.skid_data\[58\]$_DFF_PN0_} D {u_frame_pass.u_map_stream.push_tag\[0\]}
eco_connect spare_map_a21oi_1_1 A1 net13799
eco_connect spare_map_a21oi_1_1 A2 {u_frame_pass.u_map_stream.push_tag\[0\]}
eco_connect spare_map_a21oi_1_1 B1 _21221_
eco_connect spare_map_a21oi_1_1 Y {u_frame_pass.u_map_stream.map_tdata_d_n\[58\]}
eco_connect spare_map_inv_1_1 A {u_frame_pass.u_map_stream.map_tdata_d_n\[58\]}
eco_connect spare_map_inv_1_1 Y {u_frame_pass.u_map_stream.map_tdata_d\[58\]}
eco_connect {u_frame_pass.u_map_stream.map_tdata\[58\]$_DFF_PN0_} D {u_frame_pass.u_map_stream.map_tdata_d\[58\]}

# TAG BIT 1
eco_connect spare_grid_4_0_mux2_1_0 S net13765
eco_connect spare_grid_4_0_mux2_1_0 A0 {u_frame_pass.pass_tag\[1\]}
eco_connect spare_grid_4_0_mux2_1_0 A1 {u_frame_pass.u_map_stream.packet_tag\[1\]}
eco_connect spare_grid_4_0_mux2_1_0 X {u_frame_pass.u_map_stream.packet_tag_d\[1\]}
eco_connect spare_grid_4_0_sdfrbpq_1_0 D {u_frame_pass.u_map_stream.packet_tag_d\[1\]}
eco_connect spare_grid_4_0_sdfrbpq_1_0 CLK clknet_leaf_2__01462_
eco_connect spare_grid_4_0_sdfrbpq_1_0 RESET_B fanout_tree_2414_net
eco_connect spare_grid_4_0_sdfrbpq_1_0 Q {u_frame_pass.u_map_stream.packet_tag\[1\]}
eco_connect spare_grid_4_0_mux2_1_1 S u_frame_pass.u_map_stream.closing_load
eco_connect spare_grid_4_0_mux2_1_1 A0 {u_frame_pass.u_map_stream.closing_tag\[1\]}
eco_connect spare_grid_4_0_mux2_1_1 A1 {u_frame_pass.u_map_stream.packet_tag\[1\]}
eco_connect spare_grid_4_0_mux2_1_1 X {u_frame_pass.u_map_stream.closing_tag_d\[1\]}
eco_connect spare_grid_4_0_sdfrbpq_1_1 D {u_frame_pass.u_map_stream.closing_tag_d\[1\]}
eco_connect spare_grid_4_0_sdfrbpq_1_1 CLK clknet_leaf_4__01462_
eco_connect spare_grid_4_0_sdfrbpq_1_1 RESET_B fanout_tree_2413_net
eco_connect spare_grid_4_0_sdfrbpq_1_1 Q {u_frame_pass.u_map_stream.closing_tag\[1\]}
eco_connect spare_grid_4_0_mux2_1_2 S net11895
eco_connect spare_grid_4_0_mux2_1_2 A0 {u_frame_pass.u_map_stream.packet_tag\[1\]}
eco_connect spare_grid_4_0_mux2_1_2 A1 {u_frame_pass.u_map_stream.closing_tag\[1\]}
eco_connect spare_grid_4_0_mux2_1_2 X {u_frame_pass.u_map_stream.push_tag\[1\]}
eco_connect {u_frame_pass.u_map_stream.skid_data\[59\]$_DFF_PN0_} D {u_frame_pass.u_map_stream.push_tag\[1\]}
eco_connect spare_grid_4_0_a21oi_1_0 A1 fanout_tree_656_net
eco_connect spare_grid_4_0_a21oi_1_0 A2 {u_frame_pass.u_map_stream.push_tag\[1\]}
eco_connect spare_grid_4_0_a21oi_1_0 B1 _21222_
eco_connect spare_grid_4_0_a21oi_1_0 Y {u_frame_pass.u_map_stream.map_tdata_d_n\[59\]}
eco_connect spare_grid_4_0_inv_1_0 A {u_frame_pass.u_map_stream.map_tdata_d_n\[59\]}
eco_connect spare_grid_4_0_inv_1_0 Y {u_frame_pass.u_map_stream.map_tdata_d\[59\]}
eco_connect {u_frame_pass.u_map_stream.map_tdata\[59\]$_DFF_PN0_} D {u_frame_pass.u_map_stream.map_tdata_d\[59\]}

# TAG BIT 2
eco_connect spare_map_mux2_1_0 S net10669
eco_connect spare_map_mux2_1_0 A0 {u_frame_pass.pass_tag\[2\]}
eco_connect spare_map_mux2_1_0 A1 {u_frame_pass.u_map_stream.packet_tag\[2\]}
eco_connect spare_map_mux2_1_0 X {u_frame_pass.u_map_stream.packet_tag_d\[2\]}
eco_connect spare_map_sdfrbpq_1_0 D {u_frame_pass.u_map_stream.packet_tag_d\[2\]}
eco_connect spare_map_sdfrbpq_1_0 CLK clknet_leaf_1__01462_
eco_connect spare_map_sdfrbpq_1_0 RESET_B net13883
eco_connect spare_map_sdfrbpq_1_0 Q {u_frame_pass.u_map_stream.packet_tag\[2\]}
eco_connect spare_map_mux2_1_1 S u_frame_pass.u_map_stream.closing_load
eco_connect spare_map_mux2_1_1 A0 {u_frame_pass.u_map_stream.closing_tag\[2\]}
eco_connect spare_map_mux2_1_1 A1 {u_frame_pass.u_map_stream.packet_tag\[2\]}
eco_connect spare_map_mux2_1_1 X {u_frame_pass.u_map_stream.closing_tag_d\[2\]}
eco_connect spare_map_sdfrbpq_1_1 D {u_frame_pass.u_map_stream.closing_tag_d\[2\]}
eco_connect spare_map_sdfrbpq_1_1 CLK clknet_leaf_1__01462_
eco_connect spare_map_sdfrbpq_1_1 RESET_B net13883
eco_connect spare_map_sdfrbpq_1_1 Q {u_frame_pass.u_map_stream.closing_tag\[2\]}
eco_connect spare_map_mux2_1_2 S net9739
eco_connect spare_map_mux2_1_2 A0 {u_frame_pass.u_map_stream.packet_tag\[2\]}
eco_connect spare_map_mux2_1_2 A1 {u_frame_pass.u_map_stream.closing_tag\[2\]}
eco_connect spare_map_mux2_1_2 X {u_frame_pass.u_map_stream.push_tag\[2\]}
eco_connect {u_frame_pass.u_map_stream.skid_data\[60\]$_DFF_PN0_} D {u_frame_pass.u_map_stream.push_tag\[2\]}
eco_connect spare_map_a21oi_1_0 A1 net13799
eco_connect spare_map_a21oi_1_0 A2 {u_frame_pass.u_map_stream.push_tag\[2\]}
eco_connect spare_map_a21oi_1_0 B1 _21223_
eco_connect spare_map_a21oi_1_0 Y {u_frame_pass.u_map_stream.map_tdata_d_n\[60\]}
eco_connect spare_map_inv_1_0 A {u_frame_pass.u_map_stream.map_tdata_d_n\[60\]}
eco_connect spare_map_inv_1_0 Y {u_frame_pass.u_map_stream.map_tdata_d\[60\]}
eco_connect {u_frame_pass.u_map_stream.map_tdata\[60\]$_DFF_PN0_} D {u_frame_pass.u_map_stream.map_tdata_d\[60\]}

# TAG BIT 3
eco_connect spare_grid_5_0_mux2_1_0 S net10669
eco_connect spare_grid_5_0_mux2_1_0 A0 {u_frame_pass.pass_tag\[3\]}
eco_connect spare_grid_5_0_mux2_1_0 A1 {u_frame_pass.u_map_stream.packet_tag\[3\]}
eco_connect spare_grid_5_0_mux2_1_0 X {u_frame_pass.u_map_stream.packet_tag_d\[3\]}
eco_connect spare_grid_5_0_sdfrbpq_1_0 D {u_frame_pass.u_map_stream.packet_tag_d\[3\]}
eco_connect spare_grid_5_0_sdfrbpq_1_0 CLK clknet_leaf_1__01462_
eco_connect spare_grid_5_0_sdfrbpq_1_0 RESET_B net8961
eco_connect spare_grid_5_0_sdfrbpq_1_0 Q {u_frame_pass.u_map_stream.packet_tag\[3\]}
eco_connect spare_grid_5_0_mux2_1_1 S u_frame_pass.u_map_stream.closing_load
eco_connect spare_grid_5_0_mux2_1_1 A0 {u_frame_pass.u_map_stream.closing_tag\[3\]}
eco_connect spare_grid_5_0_mux2_1_1 A1 {u_frame_pass.u_map_stream.packet_tag\[3\]}
eco_connect spare_grid_5_0_mux2_1_1 X {u_frame_pass.u_map_stream.closing_tag_d\[3\]}
eco_connect spare_grid_5_0_sdfrbpq_1_1 D {u_frame_pass.u_map_stream.closing_tag_d\[3\]}
eco_connect spare_grid_5_0_sdfrbpq_1_1 CLK clknet_leaf_3__01462_
eco_connect spare_grid_5_0_sdfrbpq_1_1 RESET_B net8961
eco_connect spare_grid_5_0_sdfrbpq_1_1 Q {u_frame_pass.u_map_stream.closing_tag\[3\]}
eco_connect spare_grid_5_0_mux2_1_2 S net9739
eco_connect spare_grid_5_0_mux2_1_2 A0 {u_frame_pass.u_map_stream.packet_tag\[3\]}
eco_connect spare_grid_5_0_mux2_1_2 A1 {u_frame_pass.u_map_stream.closing_tag\[3\]}
eco_connect spare_grid_5_0_mux2_1_2 X {u_frame_pass.u_map_stream.push_tag\[3\]}
eco_connect {u_frame_pass.u_map_stream.skid_data\[61\]$_DFF_PN0_} D {u_frame_pass.u_map_stream.push_tag\[3\]}
eco_connect spare_grid_5_0_a21oi_1_0 A1 _20996_
eco_connect spare_grid_5_0_a21oi_1_0 A2 {u_frame_pass.u_map_stream.push_tag\[3\]}
eco_connect spare_grid_5_0_a21oi_1_0 B1 _21224_
eco_connect spare_grid_5_0_a21oi_1_0 Y {u_frame_pass.u_map_stream.map_tdata_d_n\[61\]}
eco_connect spare_grid_5_0_inv_1_0 A {u_frame_pass.u_map_stream.map_tdata_d_n\[61\]}
eco_connect spare_grid_5_0_inv_1_0 Y {u_frame_pass.u_map_stream.map_tdata_d\[61\]}
eco_connect {u_frame_pass.u_map_stream.map_tdata\[61\]$_DFF_PN0_} D {u_frame_pass.u_map_stream.map_tdata_d\[61\]}
