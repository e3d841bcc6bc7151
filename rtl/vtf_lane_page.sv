// L11 page numbers and key: with s = log2 size - mip - 7, the page is T >> (16 - s), or 0 for s below 1
module vtf_lane_page (
  input  logic [15:0] texture,
  input  logic [3:0]  level,
  input  logic [3:0]  log2_width,
  input  logic [3:0]  log2_height,
  input  logic [7:0]  u_coordinate,
  input  logic [7:0]  v_coordinate,
  output logic [43:0] key
);

  logic [4:0] x_shift;
  logic [4:0] y_shift;
  logic [7:0] page_x;
  logic [7:0] page_y;

  // Only the upper byte of T is kept, so the shift is 8 - s = 15 - log2 size + mip
  assign x_shift = {1'b0, level} + {1'b0, ~log2_width};
  assign y_shift = {1'b0, level} + {1'b0, ~log2_height};
  assign page_x = (x_shift < 5'd8) ? u_coordinate >> x_shift[2:0] : 8'd0;
  assign page_y = (y_shift < 5'd8) ? v_coordinate >> y_shift[2:0] : 8'd0;
  assign key = {texture, level, 4'b0000, page_y, 4'b0000, page_x};

endmodule
