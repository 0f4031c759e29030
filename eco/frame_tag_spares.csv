instance,cluster,cell
spare_ring_a21oi_1_0,ring,sg13g2_a21oi_1
spare_ring_mux2_1_0,ring,sg13g2_mux2_1
spare_ring_nand2_1_0,ring,sg13g2_nand2_1
spare_ring_sdfrbpq_1_0,ring,sg13g2_sdfrbpq_1
spare_ring_sdfrbpq_1_1,ring,sg13g2_sdfrbpq_1
spare_ring_sdfrbpq_1_2,ring,sg13g2_sdfrbpq_1
spare_grid_4_2_a21oi_1_0,grid_4_2,sg13g2_a21oi_1
spare_grid_4_2_inv_1_0,grid_4_2,sg13g2_inv_1
spare_grid_4_2_inv_4_0,grid_4_2,sg13g2_inv_4
spare_grid_4_2_mux2_1_0,grid_4_2,sg13g2_mux2_1
spare_grid_4_2_mux2_1_1,grid_4_2,sg13g2_mux2_1
spare_grid_4_2_mux2_1_2,grid_4_2,sg13g2_mux2_1
spare_grid_4_2_nand2_1_0,grid_4_2,sg13g2_nand2_1
spare_grid_4_2_sdfrbpq_1_0,grid_4_2,sg13g2_sdfrbpq_1
spare_grid_4_2_sdfrbpq_1_1,grid_4_2,sg13g2_sdfrbpq_1
spare_grid_4_2_xor2_1_0,grid_4_2,sg13g2_xor2_1
spare_grid_5_2_inv_1_0,grid_5_2,sg13g2_inv_1
spare_grid_5_2_mux2_1_0,grid_5_2,sg13g2_mux2_1
spare_grid_5_2_mux2_1_1,grid_5_2,sg13g2_mux2_1
spare_grid_5_2_mux2_1_2,grid_5_2,sg13g2_mux2_1
spare_grid_5_2_nand2_1_0,grid_5_2,sg13g2_nand2_1
spare_grid_5_2_sdfrbpq_1_0,grid_5_2,sg13g2_sdfrbpq_1
spare_grid_5_2_sdfrbpq_1_1,grid_5_2,sg13g2_sdfrbpq_1
spare_grid_5_2_xor2_1_0,grid_5_2,sg13g2_xor2_1
spare_grid_4_1_mux2_1_0,grid_4_1,sg13g2_mux2_1
spare_grid_4_1_mux2_1_1,grid_4_1,sg13g2_mux2_1
spare_grid_4_1_sdfrbpq_1_0,grid_4_1,sg13g2_sdfrbpq_1
spare_grid_4_1_sdfrbpq_1_1,grid_4_1,sg13g2_sdfrbpq_1
spare_grid_5_1_mux2_1_0,grid_5_1,sg13g2_mux2_1
spare_grid_5_1_mux2_1_1,grid_5_1,sg13g2_mux2_1
spare_grid_5_1_sdfrbpq_1_0,grid_5_1,sg13g2_sdfrbpq_1
spare_grid_5_1_sdfrbpq_1_1,grid_5_1,sg13g2_sdfrbpq_1
spare_map_a21oi_1_0,map,sg13g2_a21oi_1
spare_map_a21oi_1_1,map,sg13g2_a21oi_1
spare_map_inv_1_0,map,sg13g2_inv_1
spare_map_inv_1_1,map,sg13g2_inv_1
spare_map_mux2_1_0,map,sg13g2_mux2_1
spare_map_mux2_1_1,map,sg13g2_mux2_1
spare_map_mux2_1_2,map,sg13g2_mux2_1
spare_map_mux2_1_3,map,sg13g2_mux2_1
spare_map_mux2_1_4,map,sg13g2_mux2_1
spare_map_mux2_1_5,map,sg13g2_mux2_1
spare_map_nor2_1_0,map,sg13g2_nor2_1
spare_map_sdfrbpq_1_0,map,sg13g2_sdfrbpq_1
spare_map_sdfrbpq_1_1,map,sg13g2_sdfrbpq_1
spare_map_sdfrbpq_1_2,map,sg13g2_sdfrbpq_1
spare_map_sdfrbpq_1_3,map,sg13g2_sdfrbpq_1
spare_grid_4_0_a21oi_1_0,grid_4_0,sg13g2_a21oi_1
spare_grid_4_0_inv_1_0,grid_4_0,sg13g2_inv_1
spare_grid_4_0_mux2_1_0,grid_4_0,sg13g2_mux2_1
spare_grid_4_0_mux2_1_1,grid_4_0,sg13g2_mux2_1
spare_grid_4_0_mux2_1_2,grid_4_0,sg13g2_mux2_1
spare_grid_4_0_sdfrbpq_1_0,grid_4_0,sg13g2_sdfrbpq_1
spare_grid_4_0_sdfrbpq_1_1,grid_4_0,sg13g2_sdfrbpq_1
spare_grid_5_0_a21oi_1_0,grid_5_0,sg13g2_a21oi_1
spare_grid_5_0_inv_1_0,grid_5_0,sg13g2_inv_1
spare_grid_5_0_mux2_1_0,grid_5_0,sg13g2_mux2_1
spare_grid_5_0_mux2_1_1,grid_5_0,sg13g2_mux2_1
spare_grid_5_0_mux2_1_2,grid_5_0,sg13g2_mux2_1
spare_grid_5_0_sdfrbpq_1_0,grid_5_0,sg13g2_sdfrbpq_1
spare_grid_5_0_sdfrbpq_1_1,grid_5_0,sg13g2_sdfrbpq_1
