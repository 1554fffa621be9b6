// Position solver with the satellite table: triangle fit, then least squares over clock-bias candidates.
module gnss_solver
  import gnss_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        start_solve,
  input  logic [11:0] cfg_sat_mask,
  input  logic [2:0]  cfg_candidate_log2,
  input  logic [7:0]  cfg_iterations,
  output logic        solve_busy,
  output logic        event_solve_done,
  output logic [31:0] solution_x,
  output logic [31:0] solution_y,
  output logic [31:0] solution_z,
  output logic [31:0] solution_bias,
  output logic [31:0] solution_time,
  output logic [31:0] solution_cost,
  output logic [5:0]  solution_candidate,
  input  logic        window_request,
  input  logic        window_write,
  input  logic [5:0]  window_index,
  input  logic [63:0] window_wdata,
  output logic        window_ack,
  output logic [63:0] window_rdata,
  input  logic        result_request,
  input  logic [5:0]  result_index,
  input  logic [63:0] result_wdata,
  input  logic [63:0] result_mask,
  output logic        result_ack
);

  typedef enum logic [2:0] {
    OP_IDLE,
    OP_FIT,
    OP_NORM,
    OP_GRADIENT,
    OP_STEP,
    OP_UPDATE,
    OP_COST
  } operation_t;

  typedef enum logic [3:0] {
    ST_IDLE,
    ST_START,
    ST_FIT_READ,
    ST_FIT_WAIT,
    ST_NORM_READ,
    ST_NORM_WAIT,
    ST_SETUP,
    ST_GRADIENT,
    ST_STEP,
    ST_UPDATE,
    ST_COST,
    ST_COST_WAIT,
    ST_FINISH
  } state_t;

  localparam int LAST_STAGE = 6;
  localparam int COLUMNS = 5;

  // DECLARATIONS
  state_t      state;
  logic [11:0] sat_mask;
  logic [2:0]  candidate_log2;
  logic [7:0]  iterations;
  logic [3:0]  slot;
  logic [2:0]  column;
  logic [1:0]  fit_part;
  logic [7:0]  sweep;
  logic [5:0]  candidate;
  logic        rerun;             // repeating the best candidate to recover its corrections
  logic [11:0] pending;           // residual writes still in the pipeline

  logic [11:0] later_slots;
  logic [3:0]  first_slot;
  logic [3:0]  next_slot;
  logic        last_slot;
  logic [5:0]  last_candidate;
  logic        pipeline_idle;

  operation_t  issue_op;
  logic [2:0]  issue_column;
  logic [1:0]  issue_entry;
  logic        issue_first;
  logic        issue_last;
  logic        issue_read;

  operation_t  stage_op [LAST_STAGE + 1];
  logic [2:0]  stage_column [LAST_STAGE + 1];
  logic        stage_first [LAST_STAGE];
  logic        stage_last [LAST_STAGE + 1];
  logic [3:0]  stage_slot [1:LAST_STAGE];

  logic        table_enable;
  logic        table_write;
  logic [5:0]  table_address;
  logic [63:0] table_wdata;
  logic [63:0] table_mask;
  logic [63:0] table_rdata;
  logic        grant_result;
  logic        grant_window;
  logic        window_read_sent;
  logic        window_read_done;

  logic [31:0] residual [SLOTS];
  logic [23:0] code_error [SLOTS];
  logic [30:0] inverse_norm [COLUMNS];
  logic [31:0] correction [COLUMNS];
  logic [49:0] best_cost;         // twelve squares of 24-bit residuals stay below 2^50
  logic [5:0]  best_candidate;

  logic        slot_pending;
  logic [31:0] read_residual;
  logic [31:0] update_residual;
  logic [23:0] slot_code_error;
  logic [30:0] read_inverse;

  logic [23:0] candidate_offset;
  logic [23:0] wrapped_error;
  logic [31:0] setup_residual;

  logic [31:0] local_operand;
  logic [31:0] bypass;
  logic        bypass_load;
  logic [15:0] geometry_field;
  logic [16:0] geometry;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [63:0] product;
  logic [63:0] accumulator;
  logic [31:0] gradient_scaled;
  logic [31:0] step_value;

  logic [31:0] remainder;
  logic [31:0] divisor;
  logic [29:0] quotient;
  logic        dividend_bit;
  logic [4:0]  divide_count;
  logic        divide_busy;
  logic        divide_fit;        // quotient is a fit delta, else a reciprocal norm
  logic        quotient_zero;
  logic        quotient_clip;
  logic        delta_negative;
  logic [32:0] partial_dividend;
  logic [32:0] trial_difference;
  logic        quotient_bit;
  logic [30:0] quotient_next;
  logic [16:0] fit_delta;
  logic [23:0] fit_quarter;

  logic [31:0] fit_peak;
  logic [31:0] fit_left;
  logic [31:0] fit_right;
  logic        left_above;
  logic [31:0] fit_floor;
  logic [31:0] fit_height;
  logic [31:0] fit_magnitude;
  logic        fit_valid;

  // SLOT ORDER
  assign later_slots = sat_mask & (12'hffe << slot);
  assign last_slot = (later_slots == 12'd0);

  always_comb begin
    first_slot = 4'd0;
    next_slot = 4'd0;
    for (int index = SLOTS - 1; index >= 0; index--) begin
      if (sat_mask[index]) begin
        first_slot = 4'(index);
      end
      if (later_slots[index]) begin
        next_slot = 4'(index);
      end
    end
  end

  assign last_candidate = 6'((7'd1 << candidate_log2) - 7'd1);

  always_comb begin
    pipeline_idle = !divide_busy;
    for (int stage = 0; stage <= LAST_STAGE; stage++) begin
      if (stage_op[stage] != OP_IDLE) begin
        pipeline_idle = 1'b0;
      end
    end
  end

  // REGISTER FILE READS
  always_comb begin
    slot_pending = 1'b0;
    read_residual = '0;
    update_residual = '0;
    slot_code_error = '0;
    read_inverse = '0;
    for (int index = 0; index < SLOTS; index++) begin
      if (slot == 4'(index)) begin
        slot_pending = pending[index];
        slot_code_error = code_error[index];
      end
      if (stage_slot[1] == 4'(index)) begin
        read_residual = residual[index];
      end
      if (stage_slot[6] == 4'(index)) begin
        update_residual = residual[index];
      end
    end
    for (int index = 0; index < COLUMNS; index++) begin
      if (stage_column[1] == 3'(index)) begin
        read_inverse = inverse_norm[index];
      end
    end
  end

  // ISSUE
  // A step waits for its gradient, and the first update for its step, to reach stage 4, so that
  // the operand stage meets the result on the bypass seven cycles after the producer's table read.
  always_comb begin
    issue_op = OP_IDLE;
    issue_column = column;
    issue_entry = 2'd0;
    issue_first = (slot == first_slot);
    issue_last = last_slot;
    case (state)
      ST_FIT_READ: begin
        issue_op = OP_FIT;
        issue_column = {1'b0, fit_part};
        issue_entry = 2'd3 - fit_part;
      end
      ST_NORM_READ: begin
        issue_op = OP_NORM;
      end
      ST_GRADIENT: begin
        if (!slot_pending) begin
          issue_op = OP_GRADIENT;
        end
      end
      ST_STEP: begin
        if (stage_op[4] == OP_GRADIENT && stage_last[4]) begin
          issue_op = OP_STEP;
        end
      end
      ST_UPDATE: begin
        if (!issue_first || stage_op[4] == OP_STEP) begin
          issue_op = OP_UPDATE;
        end
      end
      ST_COST: begin
        if (!slot_pending) begin
          issue_op = OP_COST;
        end
      end
      default: begin
      end
    endcase
  end

  // The clock-bias column is the constant 2^14, so it needs no table read.
  assign issue_read = (issue_op == OP_FIT)
                   || ((issue_op == OP_NORM || issue_op == OP_GRADIENT || issue_op == OP_UPDATE) && column != 3'd3);

  // SEQUENCER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_IDLE;
      sat_mask <= '0;
      candidate_log2 <= '0;
      iterations <= '0;
      slot <= '0;
      column <= '0;
      fit_part <= '0;
      sweep <= '0;
      candidate <= '0;
      rerun <= 1'b0;
    end else begin
      case (state)
        ST_IDLE: begin
          if (start_solve) begin
            sat_mask <= cfg_sat_mask;
            candidate_log2 <= cfg_candidate_log2;
            iterations <= cfg_iterations;
            state <= ST_START;
          end
        end

        ST_START: begin
          slot <= first_slot;
          fit_part <= '0;
          candidate <= '0;
          rerun <= 1'b0;
          state <= (sat_mask == 12'd0) ? ST_FINISH : ST_FIT_READ;
        end

        ST_FIT_READ: begin
          if (fit_part == 2'd2) begin
            fit_part <= '0;
            state <= ST_FIT_WAIT;
          end else begin
            fit_part <= fit_part + 2'd1;
          end
        end

        ST_FIT_WAIT: begin
          if (pipeline_idle) begin
            if (last_slot) begin
              slot <= first_slot;
              column <= '0;
              state <= ST_NORM_READ;
            end else begin
              slot <= next_slot;
              state <= ST_FIT_READ;
            end
          end
        end

        ST_NORM_READ: begin
          if (last_slot) begin
            state <= ST_NORM_WAIT;
          end else begin
            slot <= next_slot;
          end
        end

        ST_NORM_WAIT: begin
          if (pipeline_idle) begin
            slot <= first_slot;
            if (column == 3'd4) begin
              column <= '0;
              state <= ST_SETUP;
            end else begin
              column <= column + 3'd1;
              state <= ST_NORM_READ;
            end
          end
        end

        ST_SETUP: begin
          if (last_slot) begin
            slot <= first_slot;
            column <= '0;
            sweep <= '0;
            state <= ST_GRADIENT;
          end else begin
            slot <= next_slot;
          end
        end

        ST_GRADIENT: begin
          if (issue_op != OP_IDLE) begin
            if (last_slot) begin
              slot <= first_slot;
              state <= ST_STEP;
            end else begin
              slot <= next_slot;
            end
          end
        end

        ST_STEP: begin
          if (issue_op != OP_IDLE) begin
            state <= ST_UPDATE;
          end
        end

        ST_UPDATE: begin
          if (issue_op != OP_IDLE) begin
            if (last_slot) begin
              slot <= first_slot;
              if (column != 3'd4) begin
                column <= column + 3'd1;
                state <= ST_GRADIENT;
              end else if (sweep == iterations - 8'd1) begin
                column <= '0;
                state <= rerun ? ST_COST_WAIT : ST_COST;
              end else begin
                column <= '0;
                sweep <= sweep + 8'd1;
                state <= ST_GRADIENT;
              end
            end else begin
              slot <= next_slot;
            end
          end
        end

        ST_COST: begin
          if (issue_op != OP_IDLE) begin
            if (last_slot) begin
              state <= ST_COST_WAIT;
            end else begin
              slot <= next_slot;
            end
          end
        end

        // The corrections of the best candidate are not kept, so a best candidate that was not the
        // last one runs once more at the end. This costs one candidate's time and saves 160 registers.
        ST_COST_WAIT: begin
          if (pipeline_idle) begin
            slot <= first_slot;
            if (rerun || (candidate == last_candidate && candidate == best_candidate)) begin
              state <= ST_FINISH;
            end else if (candidate == last_candidate) begin
              candidate <= best_candidate;
              rerun <= 1'b1;
              state <= ST_SETUP;
            end else begin
              candidate <= candidate + 6'd1;
              state <= ST_SETUP;
            end
          end
        end

        ST_FINISH: begin
          state <= ST_IDLE;
        end

        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solve_busy <= 1'b0;
      event_solve_done <= 1'b0;
      pending <= '0;
    end else begin
      if (state == ST_IDLE && start_solve) begin
        solve_busy <= 1'b1;
      end else if (state == ST_FINISH) begin
        solve_busy <= 1'b0;
      end
      event_solve_done <= (state == ST_FINISH);
      pending <= (pending & ~((stage_op[4] == OP_UPDATE) ? (12'd1 << stage_slot[4]) : 12'd0))
               | ((issue_op == OP_UPDATE) ? (12'd1 << slot) : 12'd0);
    end
  end

  // PIPELINE CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage <= LAST_STAGE; stage++) begin
        stage_op[stage] <= OP_IDLE;
      end
    end else begin
      stage_op[0] <= issue_op;
      for (int stage = 1; stage <= LAST_STAGE; stage++) begin
        stage_op[stage] <= stage_op[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_column[0] <= issue_column;
    stage_first[0] <= issue_first;
    stage_last[0] <= issue_last;
    stage_slot[1] <= table_address[5:2];
    for (int stage = 1; stage <= LAST_STAGE; stage++) begin
      stage_column[stage] <= stage_column[stage - 1];
      stage_last[stage] <= stage_last[stage - 1];
    end
    for (int stage = 1; stage < LAST_STAGE; stage++) begin
      stage_first[stage] <= stage_first[stage - 1];
    end
    for (int stage = 2; stage <= LAST_STAGE; stage++) begin
      stage_slot[stage] <= stage_slot[stage - 1];
    end
  end

  // TABLE PORT
  // The solver's own accesses come first, then result writes, then the window. Every solver issue
  // takes the address register, because stage 1 reads its slot from there.
  assign grant_result = result_request && !result_ack && issue_op == OP_IDLE;
  assign grant_window = window_request && !solve_busy && !start_solve && !window_read_sent && !window_read_done
                     && !window_ack && !grant_result && issue_op == OP_IDLE;

  // The macro's inputs are cleared at a clock edge, so that a reset cannot cut a write in half.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_enable <= 1'b0;
      table_write <= 1'b0;
      table_address <= '0;
      table_wdata <= '0;
      table_mask <= '0;
    end else begin
      table_enable <= issue_read || grant_result || grant_window;
      table_write <= grant_result || (grant_window && window_write);
      if (issue_op != OP_IDLE) begin
        table_address <= {slot, issue_entry};
      end else if (grant_result) begin
        table_address <= result_index;
        table_wdata <= result_wdata;
        table_mask <= result_mask;
      end else if (grant_window) begin
        table_address <= window_index;
        table_wdata <= window_wdata;
        table_mask <= '1;
      end
    end
  end

  gnss_sram_64x64 u_satellite_ram (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable (test_enable),
    .enable     (table_enable),
    .write      (table_write),
    .address    (table_address),
    .write_data (table_wdata),
    .write_mask (table_mask),
    .read_data  (table_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_ack <= 1'b0;
      window_ack <= 1'b0;
      window_read_sent <= 1'b0;
      window_read_done <= 1'b0;
    end else begin
      result_ack <= grant_result;
      window_read_sent <= grant_window && !window_write;
      window_read_done <= window_read_sent;
      window_ack <= (grant_window && window_write) || window_read_done;
    end
  end

  assign window_rdata = table_rdata;

  // STAGE 1: LOCAL OPERAND
  always_ff @(posedge clk) begin
    if (stage_op[2] == OP_FIT && stage_column[2] == 3'd1) begin
      local_operand <= table_rdata[31:0];
    end else if (stage_op[1] == OP_GRADIENT) begin
      local_operand <= read_residual;
    end else if (stage_op[1] == OP_COST) begin
      local_operand <= {{8{read_residual[31]}}, read_residual[31:8]};
    end else if (stage_op[1] == OP_STEP) begin
      local_operand <= {1'b0, read_inverse};
    end
  end

  // STAGE 2: TABLE OPERAND
  // Geometry rows are (-LOS_X, -LOS_Y, -LOS_Z, 2^14, RATE), so -(-2^15) needs a 17-bit result.
  always_comb begin
    case (stage_column[2])
      3'd0:    geometry_field = table_rdata[15:0];
      3'd1:    geometry_field = table_rdata[31:16];
      3'd2:    geometry_field = table_rdata[47:32];
      default: geometry_field = table_rdata[63:48];
    endcase
    if (stage_column[2] == 3'd3) begin
      geometry = 17'd16384;
    end else if (stage_column[2] < 3'd3) begin
      geometry = -{geometry_field[15], geometry_field};
    end else begin
      geometry = {geometry_field[15], geometry_field};
    end
  end

  always_comb begin
    case (stage_op[2])
      OP_STEP: begin
        operand_a = bypass;
        operand_b = local_operand;
      end
      OP_COST: begin
        operand_a = local_operand;
        operand_b = local_operand;
      end
      OP_NORM: begin
        operand_a = 32'($signed(geometry));
        operand_b = 32'($signed(geometry));
      end
      OP_UPDATE: begin
        operand_a = 32'($signed(geometry));
        operand_b = bypass;
      end
      default: begin
        operand_a = 32'($signed(geometry));
        operand_b = local_operand;
      end
    endcase
  end

  // STAGES 3 TO 5: MULTIPLIER
  gnss_solver_multiplier u_multiplier (
    .clk            (clk),
    .operand_enable (stage_op[2] != OP_IDLE && stage_op[2] != OP_FIT),
    .partial_enable (stage_op[3] != OP_IDLE && stage_op[3] != OP_FIT),
    .product_enable (stage_op[4] != OP_IDLE && stage_op[4] != OP_FIT),
    .operand_a      (operand_a),
    .operand_b      (operand_b),
    .product        (product)
  );

  // STAGE 6: ACCUMULATOR
  always_ff @(posedge clk) begin
    if (stage_op[5] == OP_STEP || stage_op[5] == OP_UPDATE) begin
      accumulator <= product;
    end else if (stage_op[5] != OP_IDLE && stage_op[5] != OP_FIT) begin
      accumulator <= (stage_first[5] ? 64'd0 : accumulator) + product;
    end
  end

  // STAGE 7: BYPASS
  always_comb begin
    if (accumulator[63:45] == {19{accumulator[63]}}) begin
      gradient_scaled = accumulator[45:14];
    end else begin
      gradient_scaled = accumulator[63] ? 32'h8000_0000 : 32'h7fff_ffff;
    end
  end

  assign step_value = accumulator[62:31];
  assign bypass_load = (stage_op[6] == OP_GRADIENT && stage_last[6]) || stage_op[6] == OP_STEP;

  always_ff @(posedge clk) begin
    if (stage_op[6] == OP_GRADIENT && stage_last[6]) begin
      bypass <= gradient_scaled;
    end else if (stage_op[6] == OP_STEP) begin
      bypass <= step_value;
    end
  end

  // RESIDUALS
  assign candidate_offset = {candidate, 18'd0} << (3'd6 - candidate_log2);
  assign wrapped_error = slot_code_error - candidate_offset;
  assign setup_residual = {{8{wrapped_error[23]}}, wrapped_error} + {8'd0, candidate_offset};

  always_ff @(posedge clk) begin
    if (state == ST_SETUP) begin
      residual[slot] <= setup_residual;
    end else if (stage_op[6] == OP_UPDATE) begin
      residual[stage_slot[6]] <= update_residual - accumulator[45:14];
    end
  end

  // CORRECTIONS AND BEST CANDIDATE
  always_ff @(posedge clk) begin
    for (int index = 0; index < COLUMNS; index++) begin
      if (state == ST_SETUP) begin
        correction[index] <= '0;
      end else if (stage_op[6] == OP_STEP && stage_column[6] == 3'(index)) begin
        correction[index] <= correction[index] + step_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_op[6] == OP_COST && stage_last[6] && (candidate == 6'd0 || accumulator[49:0] < best_cost)) begin
      best_cost <= accumulator[49:0];
      best_candidate <= candidate;
    end
  end

  // SOLUTION
  // An empty satellite mask leaves every sum empty, so candidate 0 wins with zero corrections and cost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solution_x <= '0;
      solution_y <= '0;
      solution_z <= '0;
      solution_bias <= '0;
      solution_time <= '0;
      solution_cost <= '0;
      solution_candidate <= '0;
    end else if (state == ST_FINISH) begin
      if (sat_mask == 12'd0) begin
        solution_x <= '0;
        solution_y <= '0;
        solution_z <= '0;
        solution_bias <= '0;
        solution_time <= '0;
        solution_cost <= '0;
        solution_candidate <= '0;
      end else begin
        solution_x <= correction[0];
        solution_y <= correction[1];
        solution_z <= correction[2];
        solution_bias <= correction[3];
        solution_time <= correction[4];
        solution_cost <= best_cost[47:16];
        solution_candidate <= best_candidate;
      end
    end
  end

  // TRIANGLE FIT
  // The table's read register can sit far from here, so the three values are parked first and the
  // fit starts one stage later from local registers: RIGHT (entry 4s+3) in the divisor, then PEAK
  // in the local operand and LEFT in the remainder (entry 4s+2).
  assign fit_peak = local_operand;
  assign fit_left = remainder;
  assign fit_right = divisor;
  assign left_above = fit_left > fit_right;
  assign fit_floor = left_above ? fit_right : fit_left;
  assign fit_height = fit_peak - fit_floor;
  assign fit_magnitude = left_above ? fit_left - fit_right : fit_right - fit_left;
  assign fit_valid = fit_peak >= fit_left && fit_peak >= fit_right && fit_height != 32'd0;

  assign fit_delta = delta_negative ? -{1'b0, quotient_next[15:0]} : {1'b0, quotient_next[15:0]};
  assign fit_quarter = quotient_zero ? 24'd0 : 24'($signed(fit_delta) >>> 2);

  always_ff @(posedge clk) begin
    if (stage_op[2] == OP_FIT && stage_column[2] == 3'd2) begin
      code_error[stage_slot[2]] <= {table_rdata[41:32], 14'd0} - table_rdata[23:0];
    end else if (divide_busy && divide_count == 5'd0 && divide_fit) begin
      code_error[slot] <= slot_code_error + fit_quarter;
    end
  end

  // DIVIDER
  // Restoring division, one quotient bit a cycle. Whenever the result is used, the first partial
  // remainder is below the divisor, so 16 bits hold a fit quotient, 31 bits a reciprocal, and the
  // sign of a 33-bit trial difference decides each bit.
  assign partial_dividend = {remainder, dividend_bit};
  assign trial_difference = partial_dividend - {1'b0, divisor};
  assign quotient_bit = !trial_difference[32];
  assign quotient_next = {quotient[29:0], quotient_bit};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_busy <= 1'b0;
      divide_count <= '0;
    end else if (stage_op[3] == OP_FIT && stage_column[3] == 3'd1) begin
      divide_busy <= 1'b1;
      divide_count <= 5'd15;
    end else if (stage_op[6] == OP_NORM && stage_last[6]) begin
      divide_busy <= 1'b1;
      divide_count <= 5'd30;
    end else if (divide_busy) begin
      divide_busy <= (divide_count != 5'd0);
      divide_count <= divide_count - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_op[2] == OP_FIT && stage_column[2] == 3'd0) begin
      divisor <= table_rdata[31:0];
    end else if (stage_op[2] == OP_FIT && stage_column[2] == 3'd1) begin
      remainder <= table_rdata[63:32];
    end else if (stage_op[3] == OP_FIT && stage_column[3] == 3'd1) begin
      divisor <= fit_height;
      remainder <= {1'b0, fit_magnitude[31:1]};
      dividend_bit <= fit_magnitude[0];
      divide_fit <= 1'b1;
      quotient_zero <= !fit_valid;
      delta_negative <= left_above;
    end else if (stage_op[6] == OP_NORM && stage_last[6]) begin
      divisor <= accumulator[31:0];
      remainder <= 32'h1000_0000;
      dividend_bit <= 1'b0;
      divide_fit <= 1'b0;
      quotient_zero <= (accumulator[31:0] == 32'd0);
      quotient_clip <= (accumulator[31:0] <= 32'h1000_0000);
    end else if (divide_busy) begin
      remainder <= quotient_bit ? trial_difference[31:0] : partial_dividend[31:0];
      dividend_bit <= 1'b0;
      quotient <= quotient_next[29:0];
    end
  end

  always_ff @(posedge clk) begin
    if (divide_busy && divide_count == 5'd0 && !divide_fit) begin
      if (quotient_zero) begin
        inverse_norm[column] <= '0;
      end else if (quotient_clip) begin
        inverse_norm[column] <= '1;
      end else begin
        inverse_norm[column] <= quotient_next;
      end
    end
  end

  // DEPENDENCY CHECKS
  // A dependent operand meets its producer's result on the bypass seven cycles after the producer's
  // table read, and never reads a residual that an update still holds in the pipeline.
  a_gradient_to_step: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(stage_op[0] == OP_GRADIENT && stage_last[0], 7) |-> stage_op[2] == OP_STEP);

  a_step_to_update: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(stage_op[0] == OP_STEP, 7) |-> stage_op[2] == OP_UPDATE && stage_first[2]);

  a_bypass_fresh: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (stage_op[2] == OP_STEP || (stage_op[2] == OP_UPDATE && stage_first[2])) |-> $past(bypass_load));

  a_residual_hazard: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (stage_op[1] == OP_GRADIENT || stage_op[1] == OP_COST)
    |-> !((stage_op[2] == OP_UPDATE && stage_slot[2] == stage_slot[1])
       || (stage_op[3] == OP_UPDATE && stage_slot[3] == stage_slot[1])
       || (stage_op[4] == OP_UPDATE && stage_slot[4] == stage_slot[1])
       || (stage_op[5] == OP_UPDATE && stage_slot[5] == stage_slot[1])
       || (stage_op[6] == OP_UPDATE && stage_slot[6] == stage_slot[1])));

endmodule
