// ============================================================================
// zgw_clock_control.sv
// Regional clock enables and gates of core_clk
// ============================================================================

module zgw_clock_control (
  input  logic core_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic init_active,
  input  logic front_wake,

  input  logic busy_ingress,
  input  logic busy_context,
  input  logic busy_verify,
  input  logic busy_egress,
  input  logic busy_host,

  output logic en_ingress,
  output logic en_context,
  output logic en_verify,
  output logic en_egress,
  output logic en_host,

  output logic gclk_ingress,
  output logic gclk_context,
  output logic gclk_verify,
  output logic gclk_egress,
  output logic gclk_host
);

  logic any_region;

  // ---------------------------------------------------------------- enable flops
  // Every region runs during reset and the sweep, so reset values and the
  // sweep's writes reach all of them.
  assign any_region = en_ingress || en_context || en_verify || en_egress;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      en_ingress <= 1'b1;
      en_context <= 1'b1;
      en_verify  <= 1'b1;
      en_egress  <= 1'b1;
      en_host    <= 1'b1;
    end else begin
      en_ingress <= busy_ingress || front_wake || init_active;
      en_context <= busy_context || front_wake || init_active;
      en_verify  <= busy_verify || front_wake || en_context || init_active;
      en_egress  <= busy_egress || init_active;
      en_host    <= busy_host || any_region || init_active;
    end
  end

  // ---------------------------------------------------------------- gates
  zgw_clock_gate u_gate_ingress (
    .clk       (core_clk),
    .enable    (en_ingress),
    .test_mode (test_mode),
    .gclk      (gclk_ingress)
  );

  zgw_clock_gate u_gate_context (
    .clk       (core_clk),
    .enable    (en_context),
    .test_mode (test_mode),
    .gclk      (gclk_context)
  );

  zgw_clock_gate u_gate_verify (
    .clk       (core_clk),
    .enable    (en_verify),
    .test_mode (test_mode),
    .gclk      (gclk_verify)
  );

  zgw_clock_gate u_gate_egress (
    .clk       (core_clk),
    .enable    (en_egress),
    .test_mode (test_mode),
    .gclk      (gclk_egress)
  );

  zgw_clock_gate u_gate_host (
    .clk       (core_clk),
    .enable    (en_host),
    .test_mode (test_mode),
    .gclk      (gclk_host)
  );

endmodule
