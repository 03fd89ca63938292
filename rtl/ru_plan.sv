module ru_plan (
  input  logic [4:0] subchannel,
  input  logic [3:0] offset,
  input  logic [2:0] ru_class,
  output logic fits,
  output logic [4:0] start_subchannel,
  output logic [3:0] start_offset,
  output logic [4:0] end_subchannel,
  output logic [3:0] end_offset
);

  logic narrow;
  logic [4:0] subchannel_next;

  logic [3:0] narrow_start;
  logic [3:0] narrow_size;
  logic narrow_bump;
  logic narrow_wrap;
  logic [4:0] narrow_start_subchannel;

  logic [4:0] align_mask;
  logic large_up;
  logic [5:0] large_block;
  logic [5:0] large_size;
  logic [5:0] large_start;
  logic [4:0] large_end;

  assign narrow = ru_class < 3'd3;
  assign subchannel_next = subchannel + 5'd1;

  // ru26, ru52 and ru106 within one 242-tone subchannel
  always_comb begin
    narrow_start = offset;
    narrow_size = 4'd1;
    narrow_bump = 1'b0;
    narrow_wrap = 1'b0;
    case (ru_class)
      3'd0: begin
        narrow_wrap = offset == 4'd8;
      end
      3'd1: begin
        narrow_size = 4'd2;
        if (offset == 4'd0) begin
          narrow_start = 4'd0;
        end else if (offset <= 4'd2) begin
          narrow_start = 4'd2;
        end else if (offset <= 4'd5) begin
          narrow_start = 4'd5;
        end else if (offset <= 4'd7) begin
          narrow_start = 4'd7;
          narrow_wrap = 1'b1;
        end else begin
          narrow_start = 4'd0;
          narrow_bump = 1'b1;
        end
      end
      default: begin
        narrow_size = 4'd4;
        if (offset == 4'd0) begin
          narrow_start = 4'd0;
        end else if (offset <= 4'd5) begin
          narrow_start = 4'd5;
          narrow_wrap = 1'b1;
        end else begin
          narrow_start = 4'd0;
          narrow_bump = 1'b1;
        end
      end
    endcase
  end

  assign narrow_start_subchannel = narrow_bump ? subchannel_next : subchannel;

  // ru242 and wider start on a subchannel boundary aligned to their size
  always_comb begin
    case (ru_class)
      3'd4: align_mask = 5'b00001;
      3'd5: align_mask = 5'b00011;
      3'd6: align_mask = 5'b00111;
      3'd7: align_mask = 5'b01111;
      default: align_mask = 5'b00000;
    endcase
  end

  assign large_up = (offset != 4'd0) | ((subchannel & align_mask) != 5'd0);
  assign large_block = {1'b0, subchannel | align_mask} + 6'd1;
  assign large_size = {1'b0, align_mask} + 6'd1;
  assign large_start = large_up ? large_block : {1'b0, subchannel};
  assign large_end = 5'(large_up ? large_block + large_size : large_block);

  // results
  always_comb begin
    if (narrow) begin
      fits = narrow_start_subchannel != 5'd16;
      start_subchannel = narrow_start_subchannel;
      start_offset = narrow_start;
      end_subchannel = (narrow_bump | narrow_wrap) ? subchannel_next : subchannel;
      end_offset = narrow_wrap ? 4'd0 : narrow_start + narrow_size;
    end else begin
      fits = large_start < 6'd16;
      start_subchannel = large_start[4:0];
      start_offset = 4'd0;
      end_subchannel = large_end;
      end_offset = 4'd0;
    end
  end

endmodule
