module ahb_slave (
  input  logic clk,
  input  logic rst_n,

  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0] ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // crossing
  output logic request_valid,
  output logic request_write,
  output logic [9:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic response_valid,
  input  logic [31:0] response_rdata,
  input  logic link_up,
  input  logic link_fault
);

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    WAIT,
    ERROR
  } state_t;

  state_t state_q;
  logic hreadyout_q;
  logic hresp_q;
  logic [31:0] hrdata_q;
  logic write_q;
  logic [9:0] addr_q;
  logic word_q;
  logic accept;

  // address phase
  // The reset is the fabric's own and is released on a clock edge, so an
  // address phase in the first cycle after it is taken.
  assign accept = ahb_hsel & ahb_hready & ahb_htrans[1] & (state_q == IDLE);

  always_ff @(posedge clk) begin
    if (accept) begin
      write_q <= ahb_hwrite;
      addr_q <= ahb_haddr[11:2];
      word_q <= (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00);
    end
  end

  // data phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          hresp_q <= 1'b0;
          if (accept) begin
            state_q <= DECODE;
            hreadyout_q <= 1'b0;
          end
        end
        DECODE: begin
          if (!word_q || link_fault) begin
            state_q <= ERROR;
            hresp_q <= 1'b1;
          end else if (link_up) begin
            state_q <= WAIT;
          end
        end
        WAIT: begin
          if (link_fault) begin
            state_q <= ERROR;
            hresp_q <= 1'b1;
          end else if (response_valid) begin
            state_q <= IDLE;
            hreadyout_q <= 1'b1;
          end
        end
        default: begin
          state_q <= IDLE;
          hreadyout_q <= 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (response_valid) begin
      hrdata_q <= response_rdata;
    end
  end

  assign request_valid = (state_q == DECODE) & word_q & link_up;
  assign request_write = write_q;
  assign request_addr = addr_q;
  assign request_wdata = ahb_hwdata;

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;
  assign ahb_hrdata = hrdata_q;

endmodule
