// Sequential cofactor solve of the least-squares normal equations.
//
// A 40-step program drives one 128-bit accumulator that adds in 8-bit slices and carries
// between slices a cycle later. A multiply step adds the multiplicand, shifted left once a
// cycle, for every bit of the other operand, and then settles the pending carries. det is
// computed once, then each of the six parameters gets its numerator in acc, followed by a
// restoring division (doubling the remainder against a fixed shifted det) and saturation.
// Cofactors are not stored: every numerator term rebuilds its own.
module solver
  import tw_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_sync_n,
  input  model_t                     model,
  input  logic                       pass_start,

  // Sums from lsq
  input  lsq_sums_t                  sums,
  input  logic                       sums_valid,

  // Result to mdl_out and pass_ctrl
  output model_t                     result,
  output logic                       singular,
  output logic                       result_valid
);

  localparam int WORK_W = 128;
  localparam int HALF_W = WORK_W / 2;
  localparam int DET_W = 100;
  localparam int MPLIER_W = 42;
  localparam int QUOTIENT_W = 25;
  localparam int LAST_STEP = 39;
  localparam int AXIS_FIRST_STEP = 10;

  // Sum indices, in lsq_sums_t order from the least significant end
  localparam logic [3:0] SUM_SYV = 4'd0;
  localparam logic [3:0] SUM_SXV = 4'd1;
  localparam logic [3:0] SUM_SV = 4'd2;
  localparam logic [3:0] SUM_SYU = 4'd3;
  localparam logic [3:0] SUM_SXU = 4'd4;
  localparam logic [3:0] SUM_SU = 4'd5;
  localparam logic [3:0] SUM_SYY = 4'd6;
  localparam logic [3:0] SUM_SXY = 4'd7;
  localparam logic [3:0] SUM_SXX = 4'd8;
  localparam logic [3:0] SUM_SY = 4'd9;
  localparam logic [3:0] SUM_SX = 4'd10;
  localparam logic [3:0] SUM_N = 4'd11;

  typedef enum logic [1:0] {
    STEP_MULTIPLY,
    STEP_SAVE_DET,
    STEP_DIVIDE
  } step_kind_t;

  typedef struct packed {
    step_kind_t kind;
    logic to_part;
    logic clear;
    logic negate;
    logic [3:0] a_index;
    logic [3:0] b_index;
    logic [5:0] b_width;
    logic [1:0] parameter_index;
  } step_t;

  function automatic step_t product(logic to_part, logic clear, logic negate, logic [3:0] a_index,
                                    logic [3:0] b_index, logic [5:0] b_width);
    step_t step;
    step.kind = STEP_MULTIPLY;
    step.to_part = to_part;
    step.clear = clear;
    step.negate = negate;
    step.a_index = a_index;
    step.b_index = b_index;
    step.b_width = b_width;
    step.parameter_index = 2'd0;
    return step;
  endfunction

  function automatic step_t control(step_kind_t kind, logic [1:0] parameter_index);
    step_t step;
    step = '0;
    step.kind = kind;
    step.parameter_index = parameter_index;
    return step;
  endfunction

  // Cofactor terms: part = A * B, then part -= A * B, with B the narrower operand.
  // n needs 22 signed bits, sx and sy 31, sxx, sxy and syy 41, su and sv 32, the rest 42.
  function automatic step_t cofactor_term(logic [1:0] row, logic [1:0] column, logic second);
    logic [1:0] low;
    logic [1:0] high;
    logic [3:0] a_index;
    logic [3:0] b_index;
    logic [5:0] b_width;
    low = row < column ? row : column;
    high = row < column ? column : row;
    case ({low, high, second})
      5'b00_00_0: {a_index, b_index, b_width} = {SUM_SXX, SUM_SYY, 6'd41};
      5'b00_00_1: {a_index, b_index, b_width} = {SUM_SXY, SUM_SXY, 6'd41};
      5'b00_01_0: {a_index, b_index, b_width} = {SUM_SXY, SUM_SY, 6'd31};
      5'b00_01_1: {a_index, b_index, b_width} = {SUM_SYY, SUM_SX, 6'd31};
      5'b00_10_0: {a_index, b_index, b_width} = {SUM_SXY, SUM_SX, 6'd31};
      5'b00_10_1: {a_index, b_index, b_width} = {SUM_SXX, SUM_SY, 6'd31};
      5'b01_01_0: {a_index, b_index, b_width} = {SUM_SYY, SUM_N, 6'd22};
      5'b01_01_1: {a_index, b_index, b_width} = {SUM_SY, SUM_SY, 6'd31};
      5'b01_10_0: {a_index, b_index, b_width} = {SUM_SY, SUM_SX, 6'd31};
      5'b01_10_1: {a_index, b_index, b_width} = {SUM_SXY, SUM_N, 6'd22};
      5'b10_10_0: {a_index, b_index, b_width} = {SUM_SXX, SUM_N, 6'd22};
      default: {a_index, b_index, b_width} = {SUM_SX, SUM_SX, 6'd31};
    endcase
    return product(1'b1, !second, second, a_index, b_index, b_width);
  endfunction

  // Program
  // Steps 0 to 9 compute det = n C00 + sx C01 + sy C02. Steps 10 to 39 run once per axis:
  // for each row k, acc = sum over j of C_kj S_j, then divide into parameter k.
  function automatic step_t program_step(logic [5:0] step);
    logic [5:0] offset;
    logic [1:0] row;
    logic [1:0] column;
    logic [3:0] phase;
    logic [3:0] right_index;
    logic [5:0] right_width;
    if (step == 6'(AXIS_FIRST_STEP - 1)) begin
      return control(STEP_SAVE_DET, 2'd0);
    end
    if (step < 6'(AXIS_FIRST_STEP)) begin
      column = 2'(step / 3);
      case (step % 3)
        6'd0: return cofactor_term(2'd0, column, 1'b0);
        6'd1: return cofactor_term(2'd0, column, 1'b1);
        default: begin
          right_index = column == 2'd0 ? SUM_N : column == 2'd1 ? SUM_SX : SUM_SY;
          right_width = column == 2'd0 ? 6'd22 : 6'd31;
          return product(1'b0, column == 2'd0, 1'b0, 4'd0, right_index, right_width);
        end
      endcase
    end
    offset = step - 6'(AXIS_FIRST_STEP);
    row = 2'(offset / 10);
    phase = 4'(offset % 10);
    if (phase == 4'd9) begin
      return control(STEP_DIVIDE, row);
    end
    column = 2'(phase / 3);
    case (phase % 3)
      4'd0: return cofactor_term(row, column, 1'b0);
      4'd1: return cofactor_term(row, column, 1'b1);
      default: begin
        right_index = column == 2'd0 ? SUM_SU : column == 2'd1 ? SUM_SXU : SUM_SYU;
        right_width = column == 2'd0 ? 6'd32 : 6'd42;
        return product(1'b0, column == 2'd0, 1'b0, 4'd0, right_index, right_width);
      end
    endcase
  endfunction

  // The program as a table, so the decode of a step is a plain multiplexer
  typedef step_t [LAST_STEP:0] program_t;

  function automatic program_t build_program();
    program_t table_steps;
    for (int index = 0; index <= LAST_STEP; index++) begin
      table_steps[index] = program_step(6'(index));
    end
    return table_steps;
  endfunction

  localparam program_t PROGRAM = build_program();

  // Sequencer
  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_LOAD_A,
    STATE_LOAD_B,
    STATE_MULTIPLY,
    STATE_FLUSH,
    STATE_DIVIDE_SETUP,
    STATE_DIVIDE_ADD,
    STATE_DIVIDE_FLUSH,
    STATE_DIVIDE_DECIDE,
    STATE_STORE,
    STATE_DONE
  } state_t;

  state_t state;
  logic [5:0] step;
  logic axis;
  logic [5:0] count;
  step_t current;
  logic start;
  logic count_done;
  logic last_step;
  logic solved;

  // Operand bus
  // The v axis reads sv, sxv and syv, which sit three places below su, sxu and syu.
  logic [3:0] bus_index;
  logic signed [ACC_W-1:0] bus;

  always_comb begin
    bus_index = state == STATE_LOAD_A ? current.a_index : current.b_index;
    if (axis && (bus_index == SUM_SU || bus_index == SUM_SXU || bus_index == SUM_SYU)) begin
      bus_index = bus_index - 4'd3;
    end
  end

  assign bus = sums[ACC_W*bus_index +: ACC_W];

  // Datapath registers
  // acc is the one accumulator. A cofactor is built in acc while the running numerator
  // waits in spare, and the product step then takes the cofactor as its multiplicand and
  // gets the numerator back. operand holds the multiplicand already complemented when it is
  // subtracted, so no control signal fans out into the adder.
  logic signed [WORK_W-1:0] acc;
  logic signed [WORK_W-1:0] spare;
  logic signed [WORK_W-1:0] operand;
  logic inverted;
  logic [MPLIER_W-1:0] multiplier;
  logic [DET_W-1:0] det;
  logic negative;
  logic zero_sum;
  logic [QUOTIENT_W-1:0] quotient;

  // Sliced adder
  // The accumulator adds in 8-bit slices, and the carry out of each slice is held in a
  // flop and added in the next cycle. acc plus the pending carries is the exact sum, and
  // flush cycles add only the pending carries until none is left.
  localparam int SLICE_W = 8;
  localparam int SLICES = WORK_W / SLICE_W;

  logic [SLICES-1:0] pending;
  logic [SLICES-1:0] carry_in;
  logic [SLICES-1:0] sum_carry;
  logic [SLICES-1:0] flush_carry;
  logic [WORK_W-1:0] sum;
  logic [WORK_W-1:0] flushed;
  logic settled;

  always_comb begin
    carry_in = {pending[SLICES-1:1], inverted};
    for (int slice = 0; slice < SLICES; slice++) begin
      logic [SLICE_W+1:0] wide;
      logic [SLICE_W:0] bumped;
      // The carry enters as a low bit of both operands, so each slice is one adder
      wide = {1'b0, acc[slice*SLICE_W +: SLICE_W], 1'b1}
             + {1'b0, operand[slice*SLICE_W +: SLICE_W], carry_in[slice]};
      sum[slice*SLICE_W +: SLICE_W] = wide[SLICE_W:1];
      sum_carry[slice] = wide[SLICE_W+1];
      bumped = {1'b0, acc[slice*SLICE_W +: SLICE_W]} + (SLICE_W+1)'(slice == 0 ? 1'b0 : pending[slice]);
      flushed[slice*SLICE_W +: SLICE_W] = bumped[SLICE_W-1:0];
      flush_carry[slice] = bumped[SLICE_W];
    end
  end

  assign settled = pending == '0;

  // The multiplicand as it stands, and as it will stand after the next shift
  logic signed [WORK_W-1:0] multiplicand;
  logic signed [WORK_W-1:0] shifted;
  logic shifted_inverted;

  assign multiplicand = inverted ? ~operand : operand;
  assign shifted = multiplicand <<< 1;
  assign shifted_inverted = current.negate ^ (count == 6'd1);

  // acc + multiplicand is zero exactly when every bit's carry-in is the OR of the bits
  // below, which needs no carry chain.
  logic sum_zero;

  assign sum_zero = (acc ^ multiplicand) == {acc[WORK_W-2:0] | multiplicand[WORK_W-2:0], 1'b0};

  // The decoded step is a register, loaded from the step in a cycle of its own
  logic [5:0] step_next;

  always_comb begin
    step_next = step;
    case (state)
      STATE_IDLE: begin
        if (start) begin
          step_next = '0;
        end
      end
      STATE_LOAD_A: begin
        // A zero det ends the solve, so the step moves on without looking at acc
        if (current.kind == STEP_SAVE_DET) begin
          step_next = step + 1'b1;
        end
      end
      STATE_FLUSH: begin
        if (settled) begin
          step_next = step + 1'b1;
        end
      end
      STATE_STORE: begin
        if (!last_step) begin
          step_next = step + 1'b1;
        end else if (!axis) begin
          step_next = 6'(AXIS_FIRST_STEP);
        end
      end
      default: begin
      end
    endcase
    if (!rst_sync_n || pass_start) begin
      step_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n || pass_start || step_next != step) begin
      step <= step_next;
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_DECODE) begin
      current <= PROGRAM[step];
    end
  end

  assign start = state == STATE_IDLE && sums_valid;
  assign count_done = count == '0;
  assign last_step = step == 6'(LAST_STEP);

  // Sequencing
  always_ff @(posedge clk) begin
    if (!rst_sync_n || pass_start) begin
      state <= STATE_IDLE;
      axis <= 1'b0;
      solved <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_DECODE;
            axis <= 1'b0;
          end
        end
        STATE_DECODE: state <= STATE_LOAD_A;
        STATE_LOAD_A: begin
          case (current.kind)
            STEP_SAVE_DET: state <= acc == '0 ? STATE_DONE : STATE_DECODE;
            STEP_DIVIDE: state <= STATE_DIVIDE_SETUP;
            default: state <= STATE_LOAD_B;
          endcase
        end
        STATE_LOAD_B: state <= STATE_MULTIPLY;
        STATE_MULTIPLY: begin
          if (count_done) begin
            state <= STATE_FLUSH;
          end
        end
        STATE_FLUSH: begin
          if (settled) begin
            state <= STATE_DECODE;
          end
        end
        STATE_DIVIDE_SETUP: state <= STATE_DIVIDE_ADD;
        STATE_DIVIDE_ADD: state <= STATE_DIVIDE_FLUSH;
        STATE_DIVIDE_FLUSH: begin
          if (settled) begin
            state <= STATE_DIVIDE_DECIDE;
          end
        end
        STATE_DIVIDE_DECIDE: state <= count_done ? STATE_STORE : STATE_DIVIDE_ADD;
        STATE_STORE: begin
          state <= STATE_DECODE;
          if (last_step && !axis) begin
            axis <= 1'b1;
          end else if (last_step) begin
            state <= STATE_DONE;
          end
        end
        STATE_DONE: solved <= 1'b1;
        default: state <= STATE_IDLE;
      endcase
    end
  end

  // Datapath
  // A divide step saves acc in spare, adds the shifted det and settles the sum, and then
  // keeps the sum or takes spare back, so the sign never drives the remainder multiplexer
  // in the cycle that computes it.
  logic quotient_bit;

  assign quotient_bit = negative ? acc[WORK_W-1] || zero_sum : !acc[WORK_W-1];

  always_ff @(posedge clk) begin
    if (!rst_sync_n || pass_start) begin
      pending <= '0;
    end else if (state == STATE_MULTIPLY && multiplier[0] || state == STATE_DIVIDE_ADD) begin
      pending <= {sum_carry[SLICES-2:0], 1'b0};
    end else if (state == STATE_FLUSH || state == STATE_DIVIDE_FLUSH) begin
      pending <= {flush_carry[SLICES-2:0], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      STATE_LOAD_A: begin
        if (current.kind == STEP_MULTIPLY && current.to_part) begin
          operand <= current.negate ? ~WORK_W'(bus) : WORK_W'(bus);
          inverted <= current.negate;
          if (current.clear) begin
            spare <= acc;
            acc <= '0;
          end
        end
        if (current.kind == STEP_MULTIPLY && !current.to_part) begin
          operand <= acc;
          inverted <= 1'b0;
          acc <= current.clear ? '0 : spare;
        end
        if (current.kind == STEP_SAVE_DET) begin
          det <= acc[DET_W-1:0];
        end
      end
      STATE_LOAD_B: begin
        multiplier <= bus[MPLIER_W-1:0];
        count <= current.b_width - 6'd1;
      end
      STATE_MULTIPLY: begin
        if (multiplier[0]) begin
          acc <= sum;
        end
        operand <= shifted_inverted ? ~shifted : shifted;
        inverted <= shifted_inverted;
        multiplier <= multiplier >> 1;
        count <= count - 6'd1;
      end
      STATE_FLUSH, STATE_DIVIDE_FLUSH: begin
        acc <= flushed;
      end
      STATE_DIVIDE_SETUP: begin
        // a0 and a3 scale by 256, the gradients by 65536: compare N with det * 2^(24 - s)
        operand <= (current.parameter_index == 2'd0 ? WORK_W'({det, 16'h0000}) : WORK_W'({det, 8'h00}))
                   ^ {WORK_W{!acc[WORK_W-1]}};
        inverted <= !acc[WORK_W-1];
        negative <= acc[WORK_W-1];
        count <= 6'(QUOTIENT_W - 1);
        quotient <= '0;
      end
      STATE_DIVIDE_ADD: begin
        spare <= acc;
        zero_sum <= sum_zero;
        acc <= sum;
      end
      STATE_DIVIDE_DECIDE: begin
        acc <= (quotient_bit ? acc : spare) <<< 1;
        quotient <= {quotient[QUOTIENT_W-2:0], quotient_bit};
        count <= count - 6'd1;
      end
      default: begin
      end
    endcase
  end

  // Saturation and result
  logic [PARAM_W-1:0] saturated;
  logic [5:0][PARAM_W-1:0] parameters;

  always_comb begin
    if (quotient[QUOTIENT_W-1:PARAM_W-1] != '0) begin
      saturated = negative ? 24'h800000 : 24'h7fffff;
    end else if (negative) begin
      saturated = -quotient[PARAM_W-1:0];
    end else begin
      saturated = quotient[PARAM_W-1:0];
    end
  end

  // A singular system returns the model the pass was classified against. pass_ctrl replaces
  // that model with our result, so we copy it here while it is still the old one.
  always_ff @(posedge clk) begin
    if (!rst_sync_n || pass_start) begin
      singular <= 1'b0;
    end else if (state == STATE_LOAD_A && current.kind == STEP_SAVE_DET && acc == '0) begin
      singular <= 1'b1;
      parameters <= model;
    end else if (state == STATE_STORE) begin
      parameters[3'(axis) * 3'd3 + 3'(current.parameter_index)] <= saturated;
    end
  end

  assign result = parameters;

  // We hide the last pass's result in the pass_start cycle, where it would pass for the new
  // pass's result.
  assign result_valid = solved && !pass_start;

  // Operand ranges
  // Every multiplier operand fits the width its step iterates over
  logic signed [ACC_W-1:0] bus_top;

  assign bus_top = bus >>> (current.b_width - 6'd1);

  operand_in_range : assert property (@(posedge clk) disable iff (!rst_sync_n)
    state != STATE_LOAD_B || bus_top == '0 || bus_top == '1);

  decoded_step : assert property (@(posedge clk) disable iff (!rst_sync_n)
    state inside {STATE_LOAD_A, STATE_LOAD_B, STATE_MULTIPLY, STATE_FLUSH, STATE_DIVIDE_SETUP, STATE_DIVIDE_ADD,
                  STATE_DIVIDE_FLUSH, STATE_DIVIDE_DECIDE, STATE_STORE}
    |-> current == program_step(step));

endmodule
