// RANSAC and result packet
module ftrk_ransac (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] cfg_rows,
  input  logic [7:0]  cfg_hypotheses,
  input  logic [7:0]  cfg_max_draws,
  input  logic [15:0] cfg_inlier_threshold,
  input  logic [15:0] cfg_pivot_min,
  input  logic [15:0] cfg_seed,
  input  logic        start,
  input  logic        slot,
  input  logic [15:0] frame_number,
  output logic        done,
  output logic        tab_req,
  output logic [7:0]  tab_addr,
  input  logic        tab_gnt,
  input  logic        tab_rvalid,
  input  logic [63:0] tab_rdata,
  output logic [63:0] res_tdata,
  output logic        res_tvalid,
  input  logic        res_tready,
  output logic        res_tlast,
  output logic [15:0] rounds,
  output logic [7:0]  last_status,
  output logic [7:0]  last_valid
);

  // Round states
  typedef enum logic [4:0] {
    IDLE,
    SCAN,
    DRAW,
    FETCH,
    LOAD,
    PRODUCT,
    UPDATE,
    SEARCH,
    SELECT,
    UPPER,
    DIVIDE,
    RECIPROCAL,
    FACTOR,
    BACK,
    SCORE,
    SCORE_WAIT,
    DECIDE,
    COPY,
    NEXT,
    SEND
  } state_t;

  // Operand sources and targets
  localparam logic [3:0] X_SCRATCH  = 4'd0;
  localparam logic [3:0] X_RECIP    = 4'd1;
  localparam logic [3:0] X_ONE      = 4'd2;
  localparam logic [3:0] X_LIMIT    = 4'd3;
  localparam logic [3:0] X_SAMPLE_A = 4'd4;
  localparam logic [3:0] X_SAMPLE_B = 4'd5;
  localparam logic [3:0] X_ENTRY_A  = 4'd6;
  localparam logic [3:0] X_ENTRY_B  = 4'd7;
  localparam logic [3:0] X_ENTRY_P  = 4'd8;
  localparam logic [3:0] X_ENTRY_Q  = 4'd9;

  localparam logic [1:0] Y_COLUMN = 2'd0;
  localparam logic [1:0] Y_DEN    = 2'd1;
  localparam logic [1:0] Y_ONE    = 2'd2;

  localparam logic [2:0] ACC_COLUMN = 3'd1;
  localparam logic [2:0] ACC_DEN    = 3'd2;
  localparam logic [2:0] ACC_NU     = 3'd3;
  localparam logic [2:0] ACC_NV     = 3'd4;
  localparam logic [2:0] ACC_ONE    = 3'd5;

  localparam logic [2:0] TO_COLUMN = 3'd1;
  localparam logic [2:0] TO_DEN    = 3'd2;
  localparam logic [2:0] TO_NU     = 3'd3;
  localparam logic [2:0] TO_NV     = 3'd4;
  localparam logic [2:0] TO_LIMIT  = 3'd5;

  localparam logic [39:0] ONE = 40'd65536;

  // One operation of the solver and scoring pipeline
  typedef struct packed {
    logic       valid;
    logic [3:0] x_source;
    logic [1:0] y_source;
    logic [2:0] y_row;
    logic [2:0] acc_source;
    logic [2:0] acc_row;
    logic [2:0] target;
    logic       subtract;
    logic       store;
    logic [5:0] address;
    logic       search;
    logic [2:0] rank;
    logic       copy;
    logic       first;
    logic       limit;
    logic       counted;
  } operation_t;

  state_t      state;
  operation_t  operation;
  operation_t  stage1;
  operation_t  stage2;
  operation_t  stage3;
  operation_t  stage4;
  operation_t  stage5;
  logic        issue;
  logic        stall;
  logic        pipe_empty;

  // Round registers
  logic        slot_q;
  logic [15:0] frame_q;
  logic [15:0] lfsr;
  logic [7:0]  scan_index;
  logic [7:0]  scan_returned;
  logic [127:0] valid_map;
  logic [7:0]  valid_count;
  logic [7:0]  hypothesis;
  logic [7:0]  solved;
  logic        have_best;
  logic [7:0]  best_inliers;
  logic [127:0] best_mask;
  logic [7:0][31:0] best_h;

  // Sample registers
  logic [2:0]  sample_count;
  logic [7:0]  draw_count;
  logic [3:0][6:0] sample_index;
  logic [2:0]  request_count;
  logic [2:0]  return_count;
  logic [3:0][8:0]  sample_x;
  logic [3:0][9:0]  sample_y_offset;
  logic [3:0][15:0] sample_u;
  logic [3:0][17:0] sample_v_offset;

  // Solver registers
  logic [3:0]  column;
  logic [2:0]  step;
  logic [2:0]  row;
  logic        head;
  logic [7:0][2:0] permutation;
  logic [7:0][39:0] matrix;
  logic [39:0] magnitude_q;
  logic        negative_q;
  logic [39:0] best_magnitude;
  logic        best_negative;
  logic [2:0]  best_rank;
  logic        divider_start;
  logic        divider_busy;
  logic [39:0] reciprocal;

  // Scoring registers
  logic [6:0]  entry;
  logic [3:0]  slot_step;
  logic [7:0]  fetch_index;
  logic        fetch_pending;
  logic        next_valid;
  logic [63:0] next_entry;
  logic [8:0]  entry_x;
  logic [9:0]  entry_y_offset;
  logic [15:0] entry_u;
  logic [17:0] entry_v_offset;
  logic        entry_counted;
  logic [39:0] den;
  logic [39:0] nu;
  logic [39:0] nv;
  logic [40:0] limit;
  logic        measure_valid;
  logic        measure_counted;
  logic        den_positive;
  logic [39:0] nu_ones;
  logic [39:0] nv_ones;
  logic [40:0] error_partial;
  logic [40:0] error_carry;
  logic [40:0] error_sum;
  logic [127:0] mask;
  logic [7:0]  inliers;
  logic [7:0]  scored;
  logic        inlier;

  // Packet registers
  logic [7:0]  word;
  logic [3:0]  round_status;

  // Datapath wires
  logic [39:0] x_operand;
  logic [39:0] y_operand;
  logic [39:0] acc_selected;
  logic        acc_forward;
  logic [39:0] acc_operand;
  logic [39:0] y_held;
  logic [40:0] mac_product;
  logic [39:0] mac_result;
  logic [39:0] store_data;
  logic [63:0] scratch_rdata;
  logic        scratch_read;
  logic        scratch_write;
  logic [8:0]  center_y;
  logic [7:0][39:0] column_value;
  logic [15:0] lfsr_next;
  logic [6:0]  draw_index;
  logic        repeated;
  logic        accept;
  logic        entry_ready;
  logic        output_free;
  logic        send_load;
  logic [63:0] header;
  logic [2:0]  last_step;

  assign center_y = cfg_rows[9:1];

  // Normalise a table entry
  function automatic logic [39:0] norm_a(input logic [8:0] x);
    norm_a = 40'($signed({~x[8], x[7:0], 8'd0}));
  endfunction

  function automatic logic [9:0] offset_y(input logic [8:0] y, input logic [8:0] center);
    offset_y = {1'b0, y} - {1'b0, center};
  endfunction

  function automatic logic [39:0] norm_b(input logic [9:0] offset);
    norm_b = 40'($signed(offset)) << 8;
  endfunction

  function automatic logic [39:0] norm_p(input logic [15:0] u);
    norm_p = 40'($signed({1'b0, u} - 17'd16384)) << 2;
  endfunction

  function automatic logic [17:0] offset_v(input logic [15:0] v, input logic [8:0] center);
    offset_v = {2'b00, v} - {3'b000, center, 6'd0};
  endfunction

  function automatic logic [39:0] norm_q(input logic [17:0] offset);
    norm_q = 40'($signed(offset)) << 2;
  endfunction

  function automatic logic entry_is_valid(input logic [63:0] value);
    entry_is_valid = (value[3:1] == 3'd0);
  endfunction

  // Pipeline occupancy
  assign pipe_empty = ~stage1.valid & ~stage2.valid & ~stage3.valid & ~stage4.valid;

  // Operation for the current state
  always_comb begin
    operation = '0;
    last_step = (column == 4'd8) ? 3'd6 : 3'(column - 4'd1);
    case (state)
      PRODUCT: begin
        operation.valid      = 1'b1;
        operation.x_source   = (column == 4'd6) ? X_SAMPLE_A : X_SAMPLE_B;
        operation.y_row      = row;
        operation.acc_row    = row;
        operation.target     = TO_COLUMN;
        operation.subtract   = 1'b1;
      end
      UPDATE: begin
        operation.valid      = 1'b1;
        operation.x_source   = X_SCRATCH;
        operation.address    = {permutation[row], step};
        operation.y_row      = permutation[step];
        operation.acc_source = ACC_COLUMN;
        operation.acc_row    = permutation[row];
        operation.target     = TO_COLUMN;
        operation.subtract   = 1'b1;
      end
      SEARCH: begin
        operation.valid      = 1'b1;
        operation.x_source   = X_ONE;
        operation.y_row      = permutation[row];
        operation.search     = 1'b1;
        operation.rank       = row;
      end
      UPPER: begin
        operation.valid      = 1'b1;
        operation.x_source   = X_ONE;
        operation.y_row      = permutation[step];
        operation.store      = 1'b1;
        operation.address    = {permutation[step], column[2:0]};
      end
      RECIPROCAL: begin
        operation.valid      = 1'b1;
        operation.x_source   = X_RECIP;
        operation.y_source   = Y_ONE;
        operation.store      = 1'b1;
        operation.address    = {permutation[column[2:0]], column[2:0]};
      end
      FACTOR: begin
        operation.valid      = 1'b1;
        operation.x_source   = X_RECIP;
        operation.y_row      = permutation[row];
        operation.store      = 1'b1;
        operation.address    = {permutation[row], column[2:0]};
      end
      BACK: begin
        operation.valid      = 1'b1;
        operation.x_source   = X_SCRATCH;
        operation.y_row      = permutation[row];
        operation.target     = TO_COLUMN;
        if (head) begin
          operation.address  = {permutation[row], row};
          operation.acc_row  = permutation[row];
        end else begin
          operation.address    = {permutation[step], row};
          operation.acc_source = ACC_COLUMN;
          operation.acc_row    = permutation[step];
          operation.subtract   = 1'b1;
        end
      end
      SCORE: begin
        operation.valid = 1'b1;
        case (slot_step)
          4'd0: begin
            operation.valid      = entry_ready;
            operation.first      = 1'b1;
            operation.x_source   = X_ENTRY_A;
            operation.y_row      = permutation[6];
            operation.acc_source = ACC_ONE;
            operation.target     = TO_DEN;
          end
          4'd1: begin
            operation.x_source   = X_ENTRY_B;
            operation.y_row      = permutation[7];
            operation.acc_source = ACC_DEN;
            operation.target     = TO_DEN;
          end
          4'd2: begin
            operation.x_source   = X_ENTRY_A;
            operation.y_row      = permutation[0];
            operation.acc_source = ACC_COLUMN;
            operation.acc_row    = permutation[2];
            operation.target     = TO_NU;
          end
          4'd3: begin
            operation.x_source   = X_ENTRY_B;
            operation.y_row      = permutation[1];
            operation.acc_source = ACC_NU;
            operation.target     = TO_NU;
          end
          4'd4: begin
            operation.x_source   = X_ENTRY_P;
            operation.y_source   = Y_DEN;
            operation.acc_source = ACC_NU;
            operation.target     = TO_NU;
            operation.subtract   = 1'b1;
          end
          4'd5: begin
            operation.x_source   = X_ENTRY_A;
            operation.y_row      = permutation[3];
            operation.acc_source = ACC_COLUMN;
            operation.acc_row    = permutation[5];
            operation.target     = TO_NV;
          end
          4'd6: begin
            operation.x_source   = X_ENTRY_B;
            operation.y_row      = permutation[4];
            operation.acc_source = ACC_NV;
            operation.target     = TO_NV;
          end
          4'd7: begin
            operation.x_source   = X_ENTRY_Q;
            operation.y_source   = Y_DEN;
            operation.acc_source = ACC_NV;
            operation.target     = TO_NV;
            operation.subtract   = 1'b1;
          end
          default: begin
            operation.x_source   = X_LIMIT;
            operation.y_source   = Y_DEN;
            operation.target     = TO_LIMIT;
            operation.limit      = 1'b1;
            operation.counted    = entry_counted;
          end
        endcase
      end
      COPY: begin
        operation.valid      = 1'b1;
        operation.x_source   = X_ONE;
        operation.y_row      = permutation[row];
        operation.copy       = 1'b1;
      end
      default: begin
        operation = '0;
      end
    endcase
  end

  // Hold an operation whose y operand is still in the pipeline, or whose scratch read would
  // meet a pending store
  always_comb begin
    stall = 1'b0;
    if (operation.y_source == Y_COLUMN) begin
      if ((stage1.valid && stage1.target == TO_COLUMN && stage1.acc_row == operation.y_row)
          || (stage2.valid && stage2.target == TO_COLUMN && stage2.acc_row == operation.y_row)) begin
        stall = 1'b1;
      end
    end
    if (operation.y_source == Y_DEN) begin
      if ((stage1.valid && stage1.target == TO_DEN) || (stage2.valid && stage2.target == TO_DEN)) begin
        stall = 1'b1;
      end
    end
    if (operation.x_source == X_SCRATCH) begin
      if ((stage1.valid && stage1.store) || (stage2.valid && stage2.store) || (stage3.valid && stage3.store)
          || (stage4.valid && stage4.store) || (stage5.valid && stage5.store)) begin
        stall = 1'b1;
      end
    end
  end

  assign issue = operation.valid & ~stall;

  // Advance the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= '0;
      stage2 <= '0;
      stage3 <= '0;
      stage4 <= '0;
      stage5 <= '0;
    end else begin
      stage1 <= issue ? operation : '0;
      stage2 <= stage1;
      stage3 <= stage2;
      stage4 <= stage3;
      stage5 <= stage4;
    end
  end

  // Solver scratch
  assign scratch_read  = issue & (operation.x_source == X_SCRATCH);
  assign scratch_write = stage5.valid & stage5.store;

  ftrk_sram_1p64x64 u_sram_scratch (
    .clk   (clk),
    .en    (scratch_read | scratch_write),
    .we    (scratch_write),
    .addr  (scratch_write ? stage5.address : operation.address),
    .wdata ({24'd0, store_data}),
    .rdata (scratch_rdata)
  );

  always_ff @(posedge clk) begin
    if (stage4.store) begin
      store_data <= mac_result;
    end
  end

  // Select the x operand
  always_comb begin
    case (stage2.x_source)
      X_SCRATCH:  x_operand = scratch_rdata[39:0];
      X_RECIP:    x_operand = reciprocal;
      X_ONE:      x_operand = ONE;
      X_LIMIT:    x_operand = {22'd0, cfg_inlier_threshold, 2'b00};
      X_SAMPLE_A: x_operand = norm_a(sample_x[stage2.acc_row[2:1]]);
      X_SAMPLE_B: x_operand = norm_b(sample_y_offset[stage2.acc_row[2:1]]);
      X_ENTRY_A:  x_operand = norm_a(entry_x);
      X_ENTRY_B:  x_operand = norm_b(entry_y_offset);
      X_ENTRY_P:  x_operand = norm_p(entry_u);
      default:    x_operand = norm_q(entry_v_offset);
    endcase
  end

  // Select the y operand
  always_comb begin
    case (stage2.y_source)
      Y_COLUMN: y_operand = matrix[stage2.y_row];
      Y_DEN:    y_operand = den;
      default:  y_operand = ONE;
    endcase
  end

  // Select the accumulator a cycle early, and take it from the MAC result when the operation
  // ahead writes it, so that the final adder sees a register
  always_comb begin
    case (stage3.acc_source)
      ACC_COLUMN: acc_selected = matrix[stage3.acc_row];
      ACC_DEN:    acc_selected = den;
      ACC_NU:     acc_selected = nu;
      ACC_NV:     acc_selected = nv;
      ACC_ONE:    acc_selected = ONE;
      default:    acc_selected = 40'd0;
    endcase
  end

  always_comb begin
    acc_forward = 1'b0;
    if (stage4.valid) begin
      case (stage3.acc_source)
        ACC_COLUMN: acc_forward = (stage4.target == TO_COLUMN) & (stage4.acc_row == stage3.acc_row);
        ACC_DEN:    acc_forward = (stage4.target == TO_DEN);
        ACC_NU:     acc_forward = (stage4.target == TO_NU);
        ACC_NV:     acc_forward = (stage4.target == TO_NV);
        default:    acc_forward = 1'b0;
      endcase
    end
  end

  assign acc_operand = acc_forward ? mac_result : acc_selected;

  ftrk_ransac_mac u_mac (
    .clk      (clk),
    .scan_en  (scan_en),
    .capture  (stage2.valid),
    .x        (x_operand),
    .y        (y_operand),
    .multiply (stage3.valid),
    .subtract (stage2.subtract),
    .acc      (acc_operand),
    .y_held   (y_held),
    .product  (mac_product),
    .result   (mac_result)
  );

  // Column values of the system
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      case (column)
        4'd0: begin
          column_value[2 * k]     = norm_a(sample_x[k]);
          column_value[2 * k + 1] = 40'd0;
        end
        4'd1: begin
          column_value[2 * k]     = norm_b(sample_y_offset[k]);
          column_value[2 * k + 1] = 40'd0;
        end
        4'd2: begin
          column_value[2 * k]     = ONE;
          column_value[2 * k + 1] = 40'd0;
        end
        4'd3: begin
          column_value[2 * k]     = 40'd0;
          column_value[2 * k + 1] = norm_a(sample_x[k]);
        end
        4'd4: begin
          column_value[2 * k]     = 40'd0;
          column_value[2 * k + 1] = norm_b(sample_y_offset[k]);
        end
        4'd5: begin
          column_value[2 * k]     = 40'd0;
          column_value[2 * k + 1] = ONE;
        end
        default: begin
          column_value[2 * k]     = norm_p(sample_u[k]);
          column_value[2 * k + 1] = norm_q(sample_v_offset[k]);
        end
      endcase
    end
  end

  // Column register, one gated row per physical row
  for (genvar r = 0; r < 8; r++) begin : g_matrix
    logic        row_clk;
    logic        row_load;
    logic        row_write;
    logic [39:0] value;

    assign row_load  = (state == LOAD) & pipe_empty;
    assign row_write = stage4.valid & (stage4.target == TO_COLUMN) & (stage4.acc_row == 3'(r));

    ftrk_clkgate u_row_gate (
      .clk     (clk),
      .enable  (row_load | row_write),
      .scan_en (scan_en),
      .gclk    (row_clk)
    );

    always_ff @(posedge row_clk) begin
      value <= row_load ? column_value[r] : mac_result;
    end

    assign matrix[r] = value;
  end

  // Scoring accumulators
  always_ff @(posedge clk) begin
    if (stage4.valid && stage4.target == TO_DEN) begin
      den <= mac_result;
    end
    if (stage4.valid && stage4.target == TO_NU) begin
      nu <= mac_result;
    end
    if (stage4.valid && stage4.target == TO_NV) begin
      nv <= mac_result;
    end
    if (stage4.valid && stage4.target == TO_LIMIT) begin
      limit <= mac_product;
    end
  end

  // Add |nu| + |nv| as (nu ^ s) + (nv ^ t) + s + t, with t in a carry-save step and s in
  // the free low bit of its carry, so that a single adder remains
  assign nu_ones       = nu ^ {40{nu[39]}};
  assign nv_ones       = nv ^ {40{nv[39]}};
  assign error_partial = {1'b0, nu_ones ^ nv_ones ^ {39'd0, nv[39]}};
  assign error_carry   = {(nu_ones & nv_ones) | (nu_ones & {39'd0, nv[39]}) | (nv_ones & {39'd0, nv[39]}), nu[39]};

  // Measure the error beside the limit product
  always_ff @(posedge clk) begin
    if (stage4.valid && stage4.limit) begin
      error_sum       <= error_partial + error_carry;
      den_positive    <= ~den[39] & (|den);
      measure_counted <= stage4.counted;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measure_valid <= 1'b0;
    end else begin
      measure_valid <= stage4.valid & stage4.limit;
    end
  end

  assign inlier = measure_counted & den_positive & (error_sum <= limit);

  // Pivot search
  always_ff @(posedge clk) begin
    if (stage3.valid && stage3.search) begin
      magnitude_q <= y_held[39] ? -y_held : y_held;
      negative_q  <= y_held[39];
    end
    if (stage4.valid && stage4.search && (stage4.rank == column[2:0] || magnitude_q > best_magnitude)) begin
      best_magnitude <= magnitude_q;
      best_negative  <= negative_q;
      best_rank      <= stage4.rank;
    end
  end

  assign divider_start = (state == SELECT) & pipe_empty & (best_magnitude >= {24'd0, cfg_pivot_min})
                       & (best_magnitude != 40'd0);

  ftrk_ransac_div u_div (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (divider_start),
    .magnitude  (best_magnitude),
    .negative   (best_negative),
    .busy       (divider_busy),
    .reciprocal (reciprocal)
  );

  // Sample draw
  assign lfsr_next  = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hB400 : 16'h0000);
  assign draw_index = lfsr_next[6:0];
  assign repeated   = ((sample_count > 3'd0) && (sample_index[0] == draw_index))
                    || ((sample_count > 3'd1) && (sample_index[1] == draw_index))
                    || ((sample_count > 3'd2) && (sample_index[2] == draw_index));
  assign accept     = valid_map[draw_index] & ~repeated;

  // Sample coordinates, with y and v already offset from the centre row
  for (genvar k = 0; k < 4; k++) begin : g_sample
    logic        sample_clk;
    logic        sample_load;
    logic [52:0] coordinates;

    assign sample_load = (state == FETCH) & tab_rvalid & (return_count == 3'(k));

    ftrk_clkgate u_sample_gate (
      .clk     (clk),
      .enable  (sample_load),
      .scan_en (scan_en),
      .gclk    (sample_clk)
    );

    always_ff @(posedge sample_clk) begin
      coordinates <= {offset_v(tab_rdata[53:38], center_y), tab_rdata[37:22],
                      offset_y(tab_rdata[21:13], center_y), tab_rdata[12:4]};
    end

    assign sample_x[k]        = coordinates[8:0];
    assign sample_y_offset[k] = coordinates[18:9];
    assign sample_u[k]        = coordinates[34:19];
    assign sample_v_offset[k] = coordinates[52:35];
  end

  // Valid map, feature i in bit i after the scan
  logic map_clk;

  ftrk_clkgate u_map_gate (
    .clk     (clk),
    .enable  ((state == SCAN) & tab_rvalid),
    .scan_en (scan_en),
    .gclk    (map_clk)
  );

  always_ff @(posedge map_clk) begin
    valid_map <= {entry_is_valid(tab_rdata), valid_map[127:1]};
  end

  // Inlier mask of the current hypothesis
  logic mask_clk;

  ftrk_clkgate u_mask_gate (
    .clk     (clk),
    .enable  (measure_valid),
    .scan_en (scan_en),
    .gclk    (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    mask <= {inlier, mask[127:1]};
  end

  // Best mask
  logic best_mask_clk;

  ftrk_clkgate u_best_mask_gate (
    .clk     (clk),
    .enable  ((state == IDLE) | (state == DECIDE)),
    .scan_en (scan_en),
    .gclk    (best_mask_clk)
  );

  always_ff @(posedge best_mask_clk) begin
    if (state == IDLE) begin
      best_mask <= 128'd0;
    end else if (!have_best || inliers > best_inliers) begin
      best_mask <= mask;
    end
  end

  // Best homography, shifted in at copy and out two at a time to the packet
  logic best_h_clk;
  logic best_h_unload;
  logic best_h_shift;

  // Steer the data by state and word alone, so that the output handshake only reaches the
  // clock gate and not the select of all 256 bits
  assign best_h_unload = (state == SEND) & (word >= 8'd131);
  assign best_h_shift  = send_load & best_h_unload;

  ftrk_clkgate u_best_h_gate (
    .clk     (clk),
    .enable  ((state == IDLE) | (stage3.valid & stage3.copy) | best_h_shift),
    .scan_en (scan_en),
    .gclk    (best_h_clk)
  );

  always_ff @(posedge best_h_clk) begin
    if (state == IDLE) begin
      best_h <= {32'd0, 32'd0, 32'd0, 32'd65536, 32'd0, 32'd0, 32'd0, 32'd65536};
    end else if (best_h_unload) begin
      best_h <= {64'd0, best_h[7:2]};
    end else begin
      best_h <= {y_held[31:0], best_h[7:1]};
    end
  end

  // Entry buffer for scoring and the packet, offset as for the samples
  assign entry_ready = next_valid;

  always_ff @(posedge clk) begin
    if (tab_rvalid && (state == SCORE || state == SEND)) begin
      next_entry <= tab_rdata;
    end
    if (stage1.valid && stage1.first) begin
      entry_x        <= next_entry[12:4];
      entry_y_offset <= offset_y(next_entry[21:13], center_y);
      entry_u        <= next_entry[37:22];
      entry_v_offset <= offset_v(next_entry[53:38], center_y);
      entry_counted  <= entry_is_valid(next_entry);
    end
  end

  // Table requests
  always_comb begin
    tab_req  = 1'b0;
    tab_addr = {slot_q, 7'd0};
    case (state)
      SCAN: begin
        tab_req  = ~scan_index[7];
        tab_addr = {slot_q, scan_index[6:0]};
      end
      FETCH: begin
        tab_req  = ~request_count[2];
        tab_addr = {slot_q, sample_index[request_count[1:0]]};
      end
      SCORE, SEND: begin
        tab_req  = ~next_valid & ~fetch_pending & ~fetch_index[7];
        tab_addr = {slot_q, fetch_index[6:0]};
      end
      default: begin
        tab_req = 1'b0;
      end
    endcase
  end

  // Packet words
  assign output_free  = ~res_tvalid | res_tready;
  assign send_load    = (state == SEND) & output_free & (word < 8'd135) & (word == 8'd0 || word > 8'd128 || next_valid);
  assign round_status = (valid_count < 8'd4) ? 4'd1 : (have_best ? 4'd0 : 4'd2);
  assign header       = {cfg_rows, 4'd0, round_status, solved, best_inliers, valid_count, frame_q};

  always_ff @(posedge clk) begin
    if (send_load) begin
      if (word == 8'd0) begin
        res_tdata <= header;
      end else if (word <= 8'd128) begin
        res_tdata <= next_entry;
      end else if (word == 8'd129) begin
        res_tdata <= best_mask[63:0];
      end else if (word == 8'd130) begin
        res_tdata <= best_mask[127:64];
      end else begin
        res_tdata <= {best_h[1], best_h[0]};
      end
    end
  end

  // Round control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      done          <= 1'b0;
      slot_q        <= 1'b0;
      frame_q       <= 16'd0;
      lfsr          <= 16'd0;
      scan_index    <= 8'd0;
      scan_returned <= 8'd0;
      valid_count   <= 8'd0;
      hypothesis    <= 8'd0;
      solved        <= 8'd0;
      have_best     <= 1'b0;
      best_inliers  <= 8'd0;
      sample_count  <= 3'd0;
      draw_count    <= 8'd0;
      sample_index  <= '0;
      request_count <= 3'd0;
      return_count  <= 3'd0;
      column        <= 4'd0;
      step          <= 3'd0;
      row           <= 3'd0;
      head          <= 1'b0;
      permutation   <= '0;
      entry         <= 7'd0;
      slot_step     <= 4'd0;
      fetch_index   <= 8'd0;
      fetch_pending <= 1'b0;
      next_valid    <= 1'b0;
      inliers       <= 8'd0;
      scored        <= 8'd0;
      word          <= 8'd0;
      res_tvalid    <= 1'b0;
      res_tlast     <= 1'b0;
      rounds        <= 16'd0;
      last_status   <= 8'd0;
      last_valid    <= 8'd0;
    end else begin
      done <= 1'b0;

      // Entry buffer handshake
      if (tab_req && tab_gnt && (state == SCORE || state == SEND)) begin
        fetch_pending <= 1'b1;
        fetch_index   <= fetch_index + 8'd1;
      end
      if (tab_rvalid && (state == SCORE || state == SEND)) begin
        fetch_pending <= 1'b0;
        next_valid    <= 1'b1;
      end
      if ((stage1.valid && stage1.first) || (send_load && word != 8'd0 && word <= 8'd128)) begin
        next_valid <= 1'b0;
      end

      // Count inliers
      if (measure_valid) begin
        scored <= scored + 8'd1;
        if (inlier) begin
          inliers <= inliers + 8'd1;
        end
      end

      // Release the output word
      if (res_tvalid && res_tready) begin
        res_tvalid <= 1'b0;
        res_tlast  <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (start) begin
            state         <= SCAN;
            slot_q        <= slot;
            frame_q       <= frame_number;
            lfsr          <= (cfg_seed == 16'd0) ? 16'hACE1 : cfg_seed;
            scan_index    <= 8'd0;
            scan_returned <= 8'd0;
            valid_count   <= 8'd0;
            hypothesis    <= 8'd0;
            solved        <= 8'd0;
            have_best     <= 1'b0;
            best_inliers  <= 8'd0;
            sample_count  <= 3'd0;
            draw_count    <= 8'd0;
            fetch_index   <= 8'd0;
          end
        end

        // Read the slot once for the valid map
        SCAN: begin
          if (tab_req && tab_gnt) begin
            scan_index <= scan_index + 8'd1;
          end
          if (tab_rvalid) begin
            scan_returned <= scan_returned + 8'd1;
            valid_count   <= valid_count + 8'(entry_is_valid(tab_rdata));
          end
          if (scan_returned == 8'd128) begin
            if (valid_count < 8'd4 || cfg_hypotheses == 8'd0) begin
              state <= SEND;
              word  <= 8'd0;
            end else begin
              state <= DRAW;
            end
          end
        end

        // Draw four distinct valid indices
        DRAW: begin
          if (sample_count == 3'd4) begin
            state         <= FETCH;
            request_count <= 3'd0;
            return_count  <= 3'd0;
          end else if (draw_count == cfg_max_draws) begin
            state <= NEXT;
          end else begin
            lfsr       <= lfsr_next;
            draw_count <= draw_count + 8'd1;
            if (accept) begin
              sample_index[sample_count[1:0]] <= draw_index;
              sample_count                    <= sample_count + 3'd1;
            end
          end
        end

        // Read the sample's four entries
        FETCH: begin
          if (tab_req && tab_gnt) begin
            request_count <= request_count + 3'd1;
          end
          if (tab_rvalid) begin
            return_count <= return_count + 3'd1;
          end
          if (return_count == 3'd4) begin
            state       <= LOAD;
            column      <= 4'd0;
            for (int r = 0; r < 8; r++) begin
              permutation[r] <= 3'(r);
            end
          end
        end

        // Load one column of the system
        LOAD: begin
          if (pipe_empty) begin
            if (column == 4'd6 || column == 4'd7) begin
              state <= PRODUCT;
              row   <= 3'd0;
            end else if (column == 4'd0) begin
              state <= SEARCH;
              row   <= 3'd0;
            end else begin
              state <= UPDATE;
              step  <= 3'd0;
              row   <= 3'd1;
            end
          end
        end

        PRODUCT: begin
          if (issue) begin
            row <= row + 3'd1;
            if (row == 3'd7) begin
              state <= UPDATE;
              step  <= 3'd0;
              row   <= 3'd1;
            end
          end
        end

        // Apply earlier eliminations to the column
        UPDATE: begin
          if (issue) begin
            if (row == 3'd7) begin
              if (step == last_step) begin
                if (column == 4'd8) begin
                  state <= BACK;
                  row   <= 3'd7;
                  head  <= 1'b1;
                end else begin
                  state <= SEARCH;
                  row   <= column[2:0];
                end
              end else begin
                step <= step + 3'd1;
                row  <= step + 3'd2;
              end
            end else begin
              row <= row + 3'd1;
            end
          end
        end

        // Find the pivot
        SEARCH: begin
          if (issue && row == 3'd7) begin
            state <= SELECT;
          end else if (issue) begin
            row <= row + 3'd1;
          end
        end

        SELECT: begin
          if (pipe_empty) begin
            if (!divider_start) begin
              state <= NEXT;
            end else begin
              permutation[column[2:0]] <= permutation[best_rank];
              permutation[best_rank]   <= permutation[column[2:0]];
              step                     <= 3'd0;
              state                    <= (column == 4'd0) ? DIVIDE : UPPER;
            end
          end
        end

        // Store the finished upper part during the division
        UPPER: begin
          if (issue) begin
            step <= step + 3'd1;
            if (step == 3'(column - 4'd1)) begin
              state <= DIVIDE;
            end
          end
        end

        DIVIDE: begin
          if (!divider_busy) begin
            state <= RECIPROCAL;
          end
        end

        RECIPROCAL: begin
          if (issue) begin
            if (column == 4'd7) begin
              state  <= LOAD;
              column <= 4'd8;
            end else begin
              state <= FACTOR;
              row   <= column[2:0] + 3'd1;
            end
          end
        end

        // Store the factors of the rows below the pivot
        FACTOR: begin
          if (issue) begin
            row <= row + 3'd1;
            if (row == 3'd7) begin
              state  <= LOAD;
              column <= column + 4'd1;
            end
          end
        end

        // Substitute back, one solved coefficient at a time
        BACK: begin
          if (issue) begin
            if (head) begin
              if (row == 3'd0) begin
                state         <= SCORE;
                solved        <= solved + 8'd1;
                entry         <= 7'd0;
                slot_step     <= 4'd0;
                fetch_index   <= 8'd0;
                inliers       <= 8'd0;
                scored        <= 8'd0;
              end else begin
                head <= 1'b0;
                step <= row - 3'd1;
              end
            end else if (step == 3'd0) begin
              head <= 1'b1;
              row  <= row - 3'd1;
            end else begin
              step <= step - 3'd1;
            end
          end
        end

        // Score every correspondence
        SCORE: begin
          if (issue) begin
            if (slot_step == 4'd8) begin
              slot_step <= 4'd0;
              entry     <= entry + 7'd1;
              if (entry == 7'd127) begin
                state <= SCORE_WAIT;
              end
            end else begin
              slot_step <= slot_step + 4'd1;
            end
          end
        end

        SCORE_WAIT: begin
          if (scored == 8'd128) begin
            state <= DECIDE;
          end
        end

        // Keep the best hypothesis, the earlier one on equal counts
        DECIDE: begin
          if (!have_best || inliers > best_inliers) begin
            have_best    <= 1'b1;
            best_inliers <= inliers;
            state        <= COPY;
            row          <= 3'd0;
          end else begin
            state <= NEXT;
          end
        end

        COPY: begin
          if (issue) begin
            row <= row + 3'd1;
            if (row == 3'd7) begin
              state <= NEXT;
            end
          end
        end

        NEXT: begin
          if (hypothesis + 8'd1 >= cfg_hypotheses) begin
            state       <= SEND;
            word        <= 8'd0;
            fetch_index <= 8'd0;
          end else begin
            state        <= DRAW;
            hypothesis   <= hypothesis + 8'd1;
            sample_count <= 3'd0;
            draw_count   <= 8'd0;
          end
        end

        // Send the packet
        SEND: begin
          if (send_load) begin
            res_tvalid <= 1'b1;
            res_tlast  <= (word == 8'd134);
            word       <= word + 8'd1;
          end
          if (word == 8'd135 && res_tvalid && res_tready) begin
            state       <= IDLE;
            done        <= 1'b1;
            rounds      <= rounds + 16'd1;
            last_status <= {4'd0, round_status};
            last_valid  <= valid_count;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
