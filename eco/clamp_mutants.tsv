# file	text	replacement	change; each must make a lane bench run fail
vtf_lane_setup_store.sv	read_spare <= read_half_q ?	read_spare <= !read_half_q ?	the byte from the other half
vtf_lane_setup_store.sv	read_spare <= read_half_q ? macro_read_data[1][255:248] : macro_read_data[0][255:248];	read_spare <= macro_read_data[0][255:248];	the byte from half 0 alone
vtf_lane_pipe.sv	assign lowest_level = spare_l1[3:0];	assign lowest_level = spare_l1[3:0] ^ 4'd1;	lowest level bit 0 inverted
vtf_lane_pipe.sv	assign lowest_level = spare_l1[3:0];	assign lowest_level = spare_l1[3:0] ^ 4'd2;	lowest level bit 1 inverted
vtf_lane_pipe.sv	assign lowest_level = spare_l1[3:0];	assign lowest_level = spare_l1[3:0] ^ 4'd4;	lowest level bit 2 inverted
vtf_lane_pipe.sv	assign lowest_level = spare_l1[3:0];	assign lowest_level = spare_l1[3:0] ^ 4'd8;	lowest level bit 3 inverted
vtf_lane_pipe.sv	assign highest_level = ~spare_l1[7:4];	assign highest_level = ~spare_l1[7:4] ^ 4'd1;	highest level bit 0 inverted
vtf_lane_pipe.sv	assign highest_level = ~spare_l1[7:4];	assign highest_level = ~spare_l1[7:4] ^ 4'd2;	highest level bit 1 inverted
vtf_lane_pipe.sv	assign highest_level = ~spare_l1[7:4];	assign highest_level = ~spare_l1[7:4] ^ 4'd4;	highest level bit 2 inverted
vtf_lane_pipe.sv	assign highest_level = ~spare_l1[7:4];	assign highest_level = ~spare_l1[7:4] ^ 4'd8;	highest level bit 3 inverted
vtf_lane_pipe.sv	assign highest_level = ~spare_l1[7:4];	assign highest_level = spare_l1[7:4];	highest level read without its inversion
vtf_lane_pipe.sv	assign lowest_level = spare_l1[3:0];	assign lowest_level = spare_l1[7:4];	lowest level from the other field
vtf_lane_pipe.sv	(lod_min[7:4] < lowest_level)	(lod_min[7:4] >= lowest_level)	lower bound compare inverted
vtf_lane_pipe.sv	(lod_min[7:4] < lowest_level)	(lod_min[7:4] > lowest_level)	lower bound compare reversed
vtf_lane_pipe.sv	(lod_min[7:4] < lowest_level)	(lod_min[3:0] < lowest_level)	lower bound compare on the fraction of MIN
vtf_lane_pipe.sv	? {lowest_level, 4'b0000} : lod_min	? lod_min : {lowest_level, 4'b0000}	lower bound select swapped
vtf_lane_pipe.sv	? {lowest_level, 4'b0000} : lod_min	? {4'b0000, lowest_level} : lod_min	lowest level not scaled to sixteenths
vtf_lane_pipe.sv	(highest_level < last_level)	(highest_level >= last_level)	upper bound compare inverted
vtf_lane_pipe.sv	(highest_level < last_level)	(highest_level > last_level)	upper bound compare reversed
vtf_lane_pipe.sv	? highest_level : last_level;	? last_level : highest_level;	upper bound select swapped
vtf_lane_pipe.sv	min_l2 <= (lod_min[7:4] < lowest_level) ? {lowest_level, 4'b0000} : lod_min;	min_l2 <= lod_min;	the lowest level ignored
vtf_lane_pipe.sv	last_level_l2 <= (highest_level < last_level) ? highest_level : last_level;	last_level_l2 <= last_level;	the highest level ignored
vtf_lane_pipe.sv	last_level_l2 <= (highest_level < last_level) ? highest_level : last_level;	last_level_l2 <= highest_level;	the last level ignored
vtf_lane.sv	.lod_min(lod_l1[15:8]),	.lod_min(tile_lod[15:8]),	LOD.MIN merged from the tile register, not the copy staged with the sample
