// Template gradients
module ftrk_lane_grad (
  input  logic              clk,
  input  logic              store_clk,
  input  logic              template_valid,
  input  logic              beat_first,
  input  logic [15:0]       template_a_rdata,
  input  logic [15:0]       template_b_rdata,
  output logic [1:0][8:0]   grad_x,
  output logic [1:0][8:0]   grad_y,
  output logic [1:0][7:0]   value_late,
  output logic [1:0][8:0]   grad_x_late,
  output logic [1:0][8:0]   grad_y_late
);

  logic [1:0][7:0]  value;
  logic [7:0][15:0] middle_line;
  logic [7:0][15:0] upper_line;
  logic [15:0]      middle_word0;
  logic [15:0]      upper_word0;
  logic [15:0]      lower_last;
  logic [15:0]      middle_last;
  logic [15:0]      upper_last;
  logic [15:0]      lower_previous;
  logic [15:0]      lower_current;
  logic [15:0]      middle_previous;
  logic [15:0]      middle_current;
  logic [15:0]      upper_previous;
  logic [15:0]      upper_current;

  // Word pairs of the three template rows
  assign lower_current   = template_a_rdata;
  assign lower_previous  = beat_first ? template_b_rdata : lower_last;
  assign middle_current  = middle_line[7];
  assign middle_previous = beat_first ? middle_word0 : middle_last;
  assign upper_current   = upper_line[7];
  assign upper_previous  = beat_first ? upper_word0 : upper_last;

  // Slide the two stored rows by one beat
  always_ff @(posedge store_clk) begin
    middle_line <= {middle_line[6:0], lower_current};
    upper_line  <= {upper_line[6:0], middle_current};
    lower_last  <= lower_current;
    middle_last <= middle_current;
    upper_last  <= upper_current;
    if (beat_first) begin
      middle_word0 <= template_b_rdata;
      upper_word0  <= middle_word0;
    end
  end

  // Values and central differences of two patch pixels
  always_ff @(posedge clk) begin
    if (template_valid) begin
      value[0]  <= middle_previous[15:8];
      value[1]  <= middle_current[7:0];
      grad_x[0] <= {1'b0, middle_current[7:0]} - {1'b0, middle_previous[7:0]};
      grad_x[1] <= {1'b0, middle_current[15:8]} - {1'b0, middle_previous[15:8]};
      grad_y[0] <= {1'b0, lower_previous[15:8]} - {1'b0, upper_previous[15:8]};
      grad_y[1] <= {1'b0, lower_current[7:0]} - {1'b0, upper_current[7:0]};
    end
  end

  // Delay the template terms to the warp error and its products
  logic [1:0][7:0] value_delay;
  logic [1:0][8:0] grad_x_delay1;
  logic [1:0][8:0] grad_y_delay1;
  logic [1:0][8:0] grad_x_delay2;
  logic [1:0][8:0] grad_y_delay2;

  always_ff @(posedge clk) begin
    value_delay   <= value;
    value_late    <= value_delay;
    grad_x_delay1 <= grad_x;
    grad_y_delay1 <= grad_y;
    grad_x_delay2 <= grad_x_delay1;
    grad_y_delay2 <= grad_y_delay1;
    grad_x_late   <= grad_x_delay2;
    grad_y_late   <= grad_y_delay2;
  end

endmodule
