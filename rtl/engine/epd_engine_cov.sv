// Residual covariance of one pair. A pass reads the estimates of the twelve
// pairwise differences (two reads each) and gives every lane two entries of
// R to accumulate over the twelve differences, one entry per read cycle. The
// diagonal passes come first, so that the block floating-point shift s is
// known before the lower entries are drained into the R register.
module epd_engine_cov
  import epd_engine_pkg::*;
(
  input  logic         clk,
  input  logic         flush,

  input  logic         start,
  input  logic         pair,
  input  logic [15:0]  loading,

  output logic         chan_read,
  output logic [7:0]   chan_address,
  input  logic [127:0] chan_fetch,

  output logic [NUM_CMULT-1:0]              ext_valid,
  output logic signed [NUM_CMULT-1:0][16:0] ext_a_re,
  output logic signed [NUM_CMULT-1:0][16:0] ext_a_im,
  output logic signed [NUM_CMULT-1:0][16:0] ext_b_re,
  output logic signed [NUM_CMULT-1:0][16:0] ext_b_im,
  output logic [NUM_CMULT-1:0]              ext_conj,
  input  logic signed [NUM_CMULT-1:0][35:0] p_re,
  input  logic signed [NUM_CMULT-1:0][35:0] p_im,

  output logic         field_write,
  output logic         field_pair,
  output logic [3:0]   field_index,
  output logic [15:0]  field_low,
  output logic [15:0]  field_high,

  output logic [3:0]   shift,
  output logic [15:0]  pivot_floor,
  output logic         done
);

  localparam int SLOTS = 2 * NUM_CMULT;
  localparam int DIAG_PASSES = (4 + SLOTS - 1) / SLOTS;
  localparam int LOWER_PASSES = (6 + SLOTS - 1) / SLOTS;

  typedef enum logic [2:0] {
    IDLE,
    PASS,
    DRAIN,
    MAXIMUM,
    EXPONENT,
    DIAGONAL,
    FINISH
  } state_t;

  state_t     state;
  logic [4:0] count;
  logic       lower;
  logic [1:0] pass;
  logic [3:0] first_entry;

  // loaded diagonal entries and 96 lambda
  logic [22:0] loading_term;

  assign loading_term = {1'b0, loading, 6'd0} + {2'b00, loading, 5'd0};

  // pass sequencing
  always_ff @(posedge clk) begin
    if (flush) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= PASS;
            count <= 5'd0;
            lower <= 1'b0;
            pass <= 2'd0;
            first_entry <= 4'd0;
          end
        end
        PASS: begin
          count <= count + 5'd1;
          if (count == 5'd29) begin
            state <= DRAIN;
            count <= 5'd0;
          end
        end
        DRAIN: begin
          count <= count + 5'd1;
          if (count == 5'(SLOTS - 1)) begin
            count <= 5'd0;
            pass <= pass + 2'd1;
            first_entry <= first_entry + 4'(SLOTS);
            if (!lower && (pass == 2'(DIAG_PASSES - 1))) begin
              state <= MAXIMUM;
            end else if (lower && (pass == 2'(LOWER_PASSES - 1))) begin
              state <= FINISH;
            end else begin
              state <= PASS;
            end
          end
        end
        MAXIMUM: begin
          count <= count + 5'd1;
          if (count == 5'd1) begin
            state <= EXPONENT;
          end
        end
        EXPONENT: begin
          state <= DIAGONAL;
          count <= 5'd0;
        end
        DIAGONAL: begin
          count <= count + 5'd1;
          if (count == 5'd4) begin
            state <= PASS;
            count <= 5'd0;
            lower <= 1'b1;
            pass <= 2'd0;
            first_entry <= 4'd4;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign done = (state == FINISH);

  // reads: difference v = count / 2 of port v / 3, estimates m' = i then j
  logic [1:0] port;
  logic [1:0] difference;
  logic [1:0] mprime;

  always_ff @(posedge clk) begin
    if ((state != PASS) || (count == 5'd29)) begin
      port <= 2'd0;
      difference <= 2'd0;
    end else if (count[0] && (count < 5'd24)) begin
      if (difference == 2'd2) begin
        difference <= 2'd0;
        port <= port + 2'd1;
      end else begin
        difference <= difference + 2'd1;
      end
    end
  end

  always_comb begin
    case ({difference, count[0]})
      3'b000: mprime = 2'd0;
      3'b001: mprime = 2'd1;
      3'b010: mprime = 2'd1;
      3'b011: mprime = 2'd2;
      3'b100: mprime = 2'd0;
      default: mprime = 2'd2;
    endcase
  end

  assign chan_read = (state == PASS) && (count < 5'd24);
  assign chan_address = {pair, CHAN_ESTIMATES + {3'b000, mprime, port}};

  // strobes two cycles after each read, then launch and accumulate
  logic       read_first;
  logic       hold_first;
  logic       form_delta;
  logic [3:0] launch_phase;
  logic       first_difference;
  logic [5:0] first_pipe;

  always_ff @(posedge clk) begin
    if (flush) begin
      read_first <= 1'b0;
      hold_first <= 1'b0;
      form_delta <= 1'b0;
      launch_phase <= '0;
    end else begin
      read_first <= chan_read && !count[0];
      hold_first <= read_first;
      form_delta <= hold_first;
      launch_phase <= {launch_phase[2:0], form_delta};
    end
    first_difference <= (count == 5'd0);
    first_pipe <= {first_pipe[4:0], first_difference && read_first};
  end

  logic [127:0] held;
  logic [127:0] delta;

  always_ff @(posedge clk) begin
    if (hold_first) begin
      held <= chan_fetch;
    end
  end

  for (genvar c = 0; c < 8; c++) begin : gen_delta
    logic signed [16:0] wide;

    assign wide = 17'(signed'(held[16 * c +: 16])) - 17'(signed'(chan_fetch[16 * c +: 16]));

    always_ff @(posedge clk) begin
      if (form_delta) begin
        delta[16 * c +: 16] <= (wide > 17'sd32767) ? 16'h7fff
                             : (wide < -17'sd32768) ? 16'h8000 : wide[15:0];
      end
    end
  end

  // entry e of slot t = phase N + u, antennas (i, j) of e: the diagonal
  // entries 0 to 3, then the lower triangle row by row, (1,0) (2,0) (3,0)
  // (2,1) (3,1) (3,2). Written as logic, not as a case table: synthesis makes
  // a table a ROM and takes the pick registers below into its read port,
  // where they no longer stand as the RTL's registers.
  function automatic logic [3:0] antennas(input logic [3:0] entry);
    logic [1:0] row;
    logic [1:0] column;
    if (entry < 4'd4) begin
      row = entry[1:0];
      column = entry[1:0];
    end else if (entry < 4'd7) begin
      row = 2'(entry - 4'd3);
      column = 2'd0;
    end else if (entry < 4'd9) begin
      row = 2'(entry - 4'd5);
      column = 2'd1;
    end else begin
      row = 2'd3;
      column = 2'd2;
    end
    antennas = {row, column};
  endfunction

  // launches in the two cycles after a difference is formed
  logic launch_first;

  assign launch_first = launch_phase[0];

  // antenna picks of both phases, registered, and from them the launch of the
  // next cycle with one-hot antenna selects, so that no decode sits in front
  // of the multiplier. The selects are zero outside a launch, so that idle
  // operands stay still.
  for (genvar u = 0; u < NUM_CMULT; u++) begin : gen_launch
    logic [3:0] entry_first;
    logic [3:0] entry_second;
    logic [3:0] pick_first;
    logic [3:0] pick_second;
    logic       use_first;
    logic       use_second;
    logic [3:0] pick_next;
    logic       launch;
    logic [3:0] row_antenna;
    logic [3:0] column_antenna;

    assign entry_first = first_entry + 4'(u);
    assign entry_second = first_entry + 4'(NUM_CMULT + u);

    always_ff @(posedge clk) begin
      pick_first <= antennas(entry_first);
      pick_second <= antennas(entry_second);
      use_first <= entry_first < (lower ? 4'd10 : 4'd4);
      use_second <= entry_second < (lower ? 4'd10 : 4'd4);
    end

    logic launch_next;

    assign pick_next = launch_first ? pick_second : pick_first;
    assign launch_next = !flush && ((form_delta && use_first) || (launch_first && use_second));

    always_ff @(posedge clk) begin
      launch <= launch_next;
      for (int k = 0; k < 4; k++) begin
        row_antenna[k] <= launch_next && (pick_next[3:2] == 2'(k));
        column_antenna[k] <= launch_next && (pick_next[1:0] == 2'(k));
      end
    end

    logic signed [16:0] row_re;
    logic signed [16:0] row_im;
    logic signed [16:0] column_re;
    logic signed [16:0] column_im;

    always_comb begin
      row_re = '0;
      row_im = '0;
      column_re = '0;
      column_im = '0;
      for (int k = 0; k < 4; k++) begin
        row_re = row_re | ({17{row_antenna[k]}} & 17'(signed'(delta[32 * k +: 16])));
        row_im = row_im | ({17{row_antenna[k]}} & 17'(signed'(delta[32 * k + 16 +: 16])));
        column_re = column_re | ({17{column_antenna[k]}} & 17'(signed'(delta[32 * k +: 16])));
        column_im = column_im | ({17{column_antenna[k]}} & 17'(signed'(delta[32 * k + 16 +: 16])));
      end
    end

    assign ext_a_re[u] = row_re;
    assign ext_a_im[u] = row_im;
    assign ext_b_re[u] = column_re;
    assign ext_b_im[u] = column_im;
    assign ext_valid[u] = launch;
    assign ext_conj[u] = launch;
  end

  // accumulators, one per slot
  logic signed [SLOTS-1:0][36:0] acc_re;
  logic signed [SLOTS-1:0][36:0] acc_im;
  logic accumulate_first;
  logic accumulate_second;
  logic restart_first;
  logic restart_second;

  assign accumulate_first = launch_phase[2];
  assign accumulate_second = launch_phase[3];
  assign restart_first = first_pipe[4];
  assign restart_second = first_pipe[5];

  always_ff @(posedge clk) begin
    for (int u = 0; u < NUM_CMULT; u++) begin
      if (accumulate_first) begin
        acc_re[u] <= (restart_first ? 37'sd0 : acc_re[u]) + 37'(p_re[u]);
        acc_im[u] <= (restart_first ? 37'sd0 : acc_im[u]) + 37'(p_im[u]);
      end
      if (accumulate_second) begin
        acc_re[NUM_CMULT + u] <= (restart_second ? 37'sd0 : acc_re[NUM_CMULT + u]) + 37'(p_re[u]);
        acc_im[NUM_CMULT + u] <= (restart_second ? 37'sd0 : acc_im[NUM_CMULT + u]) + 37'(p_im[u]);
      end
    end
  end

  // diagonal sums with loading, their maximum and the shift
  logic [3:0][36:0] diagonal;
  logic [36:0]      larger_low;
  logic [36:0]      larger_high;
  logic [36:0]      largest;
  logic [5:0]       top_bit;

  always_ff @(posedge clk) begin
    if ((state == DRAIN) && !lower) begin
      for (int t = 0; t < SLOTS; t++) begin
        if ((count == 5'(t)) && ((first_entry + 4'(t)) < 4'd4)) begin
          diagonal[first_entry[1:0] + 2'(t)] <= acc_re[t] + 37'(loading_term);
        end
      end
    end
    if (state == MAXIMUM) begin
      larger_low <= (diagonal[0] > diagonal[1]) ? diagonal[0] : diagonal[1];
      larger_high <= (diagonal[2] > diagonal[3]) ? diagonal[2] : diagonal[3];
      largest <= (larger_low > larger_high) ? larger_low : larger_high;
    end
  end

  always_comb begin
    top_bit = 6'd0;
    for (int b = 0; b < 37; b++) begin
      if (largest[b]) begin
        top_bit = 6'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == EXPONENT) begin
      shift <= (top_bit < 6'd15) ? 4'd0 : 4'((top_bit - 6'd13) >> 1);
    end
  end

  // drains through two shifters by 2s
  logic signed [36:0] drain_re;
  logic signed [36:0] drain_im;
  logic signed [36:0] shifted_re;
  logic signed [36:0] shifted_im;
  logic [3:0]         drain_entry;

  always_comb begin
    drain_re = acc_re[0];
    drain_im = acc_im[0];
    drain_entry = first_entry + 4'(count);
    for (int t = 0; t < SLOTS; t++) begin
      if (count == 5'(t)) begin
        drain_re = acc_re[t];
        drain_im = acc_im[t];
      end
    end
    if (state == DIAGONAL) begin
      drain_re = (count == 5'd4) ? 37'(loading_term) : diagonal[count[1:0]];
    end
  end

  assign shifted_re = drain_re >>> {shift, 1'b0};
  assign shifted_im = drain_im >>> {shift, 1'b0};

  always_ff @(posedge clk) begin
    if (flush) begin
      field_write <= 1'b0;
    end else begin
      field_write <= ((state == DRAIN) && lower && (drain_entry < 4'd10))
                     || ((state == DIAGONAL) && (count != 5'd4));
    end
    field_pair <= (state == DRAIN);
    field_index <= (state == DRAIN) ? 4'({drain_entry, 1'b0} - 5'd4) : {2'b00, count[1:0]};
    field_low <= shifted_re[15:0];
    field_high <= shifted_im[15:0];
  end

  // the loading term after the shift is below 2^15, so its floor is taken
  // from field_low a cycle later, off the shifter's path
  logic floor_due;

  always_ff @(posedge clk) begin
    floor_due <= (state == DIAGONAL) && (count == 5'd4);
    if (floor_due) begin
      pivot_floor <= (field_low < 16'd16) ? 16'd16 : field_low;
    end
  end

endmodule
