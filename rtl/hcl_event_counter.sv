module hcl_event_counter #(
  parameter int WIDTH = 32,
  parameter bit SATURATE = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             count_event,
  input  logic             snapshot,
  output logic [WIDTH-1:0] snapshot_value
);

  logic             event_q;
  logic [WIDTH-1:0] value;
  logic             full;

  assign full = SATURATE && (&value);

  // the event is registered first because it arrives over a long wire
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_q <= 1'b0;
      value <= '0;
      snapshot_value <= '0;
    end else begin
      event_q <= count_event;
      if (event_q && !full)
        value <= value + WIDTH'(1);
      if (snapshot)
        snapshot_value <= value;
    end
  end

endmodule
