// ---------------------------------------------------------------------------
// chain_delay.sv : integer sample delay, cover flag and valid window
// ---------------------------------------------------------------------------

module chain_delay
  import chain_arith_pkg::*;
#(
  parameter int TAPS = 6
) (
  input  logic                            clk,
  input  logic                            reset_n,
  input  logic signed [HALFBAND_BITS-1:0] sample_i,
  input  logic signed [HALFBAND_BITS-1:0] sample_q,
  input  logic                            sample_flag,
  input  logic                            sample_first,
  input  logic [1:0]                      frame_delay,
  output logic signed [HALFBAND_BITS-1:0] delayed_i,
  output logic signed [HALFBAND_BITS-1:0] delayed_q,
  output logic                            delayed_first,
  output logic                            window_valid
);

  // A symbol covers the 63 half-band samples from its own start.
  localparam int COVER_SAMPLES = 63;

  logic signed [HALFBAND_BITS-1:0] line_i [1:3];
  logic signed [HALFBAND_BITS-1:0] line_q [1:3];
  logic [3:1]                      cover_line;
  logic [5:0]                      cover_count;
  logic                            covered;
  logic [1:0]                      delay;
  logic [1:0]                      select;
  logic                            delayed_cover;
  logic [TAPS-1:1]                 cover_history;

  // ---------------------------------------------------------------------------
  // Cover flag
  // ---------------------------------------------------------------------------

  // cover_count holds how many samples after the current one a frame
  // symbol still covers.
  assign covered = sample_flag || cover_count != 0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cover_count <= '0;
    end else if (sample_flag) begin
      cover_count <= 6'(COVER_SAMPLES - 1);
    end else if (cover_count != 0) begin
      cover_count <= cover_count - 6'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Delay line
  // ---------------------------------------------------------------------------

  // The delay of a frame takes effect at the sample that carries the start
  // of its first symbol.
  assign select = sample_first ? frame_delay : delay;

  always_ff @(posedge clk) begin
    line_i <= '{sample_i, line_i[1], line_i[2]};
    line_q <= '{sample_q, line_q[1], line_q[2]};
    case (select)
      2'd0: begin
        delayed_i <= sample_i;
        delayed_q <= sample_q;
      end
      2'd1: begin
        delayed_i <= line_i[1];
        delayed_q <= line_q[1];
      end
      2'd2: begin
        delayed_i <= line_i[2];
        delayed_q <= line_q[2];
      end
      default: begin
        delayed_i <= line_i[3];
        delayed_q <= line_q[3];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cover_line    <= '0;
      delay         <= '0;
      delayed_cover <= 1'b0;
      delayed_first <= 1'b0;
    end else begin
      cover_line    <= {cover_line[2:1], covered};
      delay         <= select;
      delayed_first <= sample_first;
      case (select)
        2'd0:    delayed_cover <= covered;
        2'd1:    delayed_cover <= cover_line[1];
        2'd2:    delayed_cover <= cover_line[2];
        default: delayed_cover <= cover_line[3];
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Valid window
  // ---------------------------------------------------------------------------

  // A sample is valid when any cover flag within the Farrow taps is set.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cover_history <= '0;
      window_valid  <= 1'b0;
    end else begin
      cover_history <= {cover_history[TAPS-2:1], delayed_cover};
      window_valid  <= delayed_cover || cover_history != 0;
    end
  end

endmodule
