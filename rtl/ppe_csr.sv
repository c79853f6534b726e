// Register block: the csr_clk port side and the clk core side joined by a four-phase handshake

module ppe_csr (
  input  logic         clk,
  input  logic         rst_n,
  // clears the request synchronizer asynchronously and every other flop at an edge
  /* verilator lint_off SYNCASYNCNET */
  input  logic         core_reset_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         csr_clk,
  input  logic         csr_rst_n,
  input  logic         csr_req,
  input  logic         csr_we,
  input  logic [19:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,
  output logic         cfg_pause,
  output logic         cfg_abort_all,
  output logic         cfg_map_updates,
  output logic [7:0]   cfg_pass_limit,
  output logic [5:0]   cfg_start_addr,
  input  logic [5:0]   status_inflight,
  input  logic [2:0]   status_held,
  input  logic         verdict_taken,
  input  logic         verdict_aborted,
  output logic         mgmt_request,
  output logic [1:0]   mgmt_kind,
  output logic [2:0]   mgmt_op,
  output logic [1:0]   mgmt_tile,
  output logic [5:0]   mgmt_addr,
  output logic [63:0]  mgmt_key,
  output logic [63:0]  mgmt_value,
  output logic [255:0] mgmt_ucode,
  input  logic         mgmt_grant,
  input  logic         mgmt_done,
  input  logic [1:0]   mgmt_status,
  input  logic [63:0]  mgmt_result,
  input  logic [255:0] mgmt_ucode_result
);

  // csr_clk to clk
  logic         request;
  logic         command_map;
  logic         command_ucode;
  logic         command_write;
  logic [2:0]   command_index;
  logic [9:0]   command_data;
  logic [63:0]  map_key;
  logic [63:0]  map_value;
  logic [255:0] ucode_data;

  // clk to csr_clk
  logic         acknowledge;
  logic [1:0]   result_status;
  logic [255:0] result_data;
  logic         running;

  ppe_csr_port u_port (
    .csr_clk       (csr_clk),
    .csr_rst_n     (csr_rst_n),
    .rst_n         (rst_n),
    .csr_req       (csr_req),
    .csr_we        (csr_we),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_ack       (csr_ack),
    .csr_rdata     (csr_rdata),
    .request       (request),
    .command_map   (command_map),
    .command_ucode (command_ucode),
    .command_write (command_write),
    .command_index (command_index),
    .command_data  (command_data),
    .map_key       (map_key),
    .map_value     (map_value),
    .ucode_data    (ucode_data),
    .acknowledge   (acknowledge),
    .result_status (result_status),
    .result_data   (result_data),
    .running       (running)
  );

  ppe_csr_core u_core (
    .clk               (clk),
    .core_reset_n      (core_reset_n),
    .request           (request),
    .command_map       (command_map),
    .command_ucode     (command_ucode),
    .command_write     (command_write),
    .command_index     (command_index),
    .command_data      (command_data),
    .map_key           (map_key),
    .map_value         (map_value),
    .ucode_data        (ucode_data),
    .acknowledge       (acknowledge),
    .result_status     (result_status),
    .result_data       (result_data),
    .running           (running),
    .cfg_pause         (cfg_pause),
    .cfg_abort_all     (cfg_abort_all),
    .cfg_map_updates   (cfg_map_updates),
    .cfg_pass_limit    (cfg_pass_limit),
    .cfg_start_addr    (cfg_start_addr),
    .status_inflight   (status_inflight),
    .status_held       (status_held),
    .verdict_taken     (verdict_taken),
    .verdict_aborted   (verdict_aborted),
    .mgmt_request      (mgmt_request),
    .mgmt_kind         (mgmt_kind),
    .mgmt_op           (mgmt_op),
    .mgmt_tile         (mgmt_tile),
    .mgmt_addr         (mgmt_addr),
    .mgmt_key          (mgmt_key),
    .mgmt_value        (mgmt_value),
    .mgmt_ucode        (mgmt_ucode),
    .mgmt_grant        (mgmt_grant),
    .mgmt_done         (mgmt_done),
    .mgmt_status       (mgmt_status),
    .mgmt_result       (mgmt_result),
    .mgmt_ucode_result (mgmt_ucode_result)
  );

endmodule
