// violet_host with an unknown reg_err after reset and db_ready high during reset.
module xreset_bad_top (
  input  logic         clk,
  input  logic         regclk,
  input  logic         rst_n,
  input  logic         rel_valid,
  input  logic [47:0]  rel_addr,
  input  logic [31:0]  rel_value,
  input  logic [575:0] ft_in,
  output logic [575:0] ft_out,
  output logic         hub_req_valid,
  input  logic         hub_req_ready,
  output logic [47:5]  hub_req_addr,
  output logic [7:0]   hub_req_tag,
  input  logic         hub_rsp_valid,
  input  logic [7:0]   hub_rsp_tag,
  input  logic [255:0] hub_rsp_data,
  input  logic         db_valid,
  output logic         db_ready,
  input  logic [8:0]   db_chid,
  input  logic [23:0]  db_put,
  input  logic         reg_req,
  input  logic         reg_wr,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_err,
  output logic         disp_valid,
  input  logic         disp_ready,
  output logic [63:0]  disp_data,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic host_db_ready;
  logic host_reg_err;

  violet_host u_host (
    .clk           (clk),
    .regclk        (regclk),
    .rst_n         (rst_n),
    .rel_valid     (rel_valid),
    .rel_addr      (rel_addr),
    .rel_value     (rel_value),
    .ft_in         (ft_in),
    .ft_out        (ft_out),
    .hub_req_valid (hub_req_valid),
    .hub_req_ready (hub_req_ready),
    .hub_req_addr  (hub_req_addr),
    .hub_req_tag   (hub_req_tag),
    .hub_rsp_valid (hub_rsp_valid),
    .hub_rsp_tag   (hub_rsp_tag),
    .hub_rsp_data  (hub_rsp_data),
    .db_valid      (db_valid),
    .db_ready      (host_db_ready),
    .db_chid       (db_chid),
    .db_put        (db_put),
    .reg_req       (reg_req),
    .reg_wr        (reg_wr),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_err       (host_reg_err),
    .disp_valid    (disp_valid),
    .disp_ready    (disp_ready),
    .disp_data     (disp_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ERROR FLAG WITHOUT RESET
  // Loads only on an acknowledge, so it stays unknown from power-up
  logic sticky_err;

  always_ff @(posedge regclk) begin
    if (reg_ack) begin
      sticky_err <= host_reg_err;
    end
  end

  assign reg_err = host_reg_err | sticky_err;

  // READY WHILE RST_N IS LOW
  assign db_ready = host_db_ready | !rst_n;

endmodule
