instance,register
spare_grid_4_2_sdfrbpq_1_0,u_frame_pass.frame_end_count[0]
spare_grid_4_2_sdfrbpq_1_1,u_frame_pass.frame_end_count[1]
spare_grid_5_2_sdfrbpq_1_0,u_frame_pass.frame_end_count[2]
spare_grid_5_2_sdfrbpq_1_1,u_frame_pass.frame_end_count[3]
spare_grid_4_1_sdfrbpq_1_0,u_frame_pass.pass_tag[0]
spare_grid_4_1_sdfrbpq_1_1,u_frame_pass.pass_tag[1]
spare_grid_5_1_sdfrbpq_1_0,u_frame_pass.pass_tag[2]
spare_grid_5_1_sdfrbpq_1_1,u_frame_pass.pass_tag[3]
spare_map_sdfrbpq_1_3,u_frame_pass.u_map_stream.closing_tag[0]
spare_grid_4_0_sdfrbpq_1_1,u_frame_pass.u_map_stream.closing_tag[1]
spare_map_sdfrbpq_1_1,u_frame_pass.u_map_stream.closing_tag[2]
spare_grid_5_0_sdfrbpq_1_1,u_frame_pass.u_map_stream.closing_tag[3]
spare_map_sdfrbpq_1_2,u_frame_pass.u_map_stream.packet_tag[0]
spare_grid_4_0_sdfrbpq_1_0,u_frame_pass.u_map_stream.packet_tag[1]
spare_map_sdfrbpq_1_0,u_frame_pass.u_map_stream.packet_tag[2]
spare_grid_5_0_sdfrbpq_1_0,u_frame_pass.u_map_stream.packet_tag[3]
spare_ring_sdfrbpq_1_2,u_ring_crossing.cfg[369]
spare_ring_sdfrbpq_1_1,u_ring_crossing.config_hold[369]
spare_ring_sdfrbpq_1_0,u_ring_registers.frame_tag
