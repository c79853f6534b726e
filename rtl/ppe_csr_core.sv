// Register port, clk side
//
// The synchronized request from the port side starts an access: the held command and staging
// registers are taken in the first idle cycle, then a core register is read or written, or a
// management slot is requested from the head and its result awaited. One payload register carries
// the slot's data until the grant and the result after it; acknowledge rises with the result held
// and falls after the request does. A request that falls before its grant is dropped; once granted,
// the slot is awaited and its result thrown away if the request fell meanwhile.

module ppe_csr_core (
  input  logic         clk,
  // clears the request synchronizer asynchronously and every other flop at an edge
  /* verilator lint_off SYNCASYNCNET */
  input  logic         core_reset_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         request,
  input  logic         command_map,
  input  logic         command_ucode,
  input  logic         command_write,
  input  logic [2:0]   command_index,
  input  logic [9:0]   command_data,
  input  logic [63:0]  map_key,
  input  logic [63:0]  map_value,
  input  logic [255:0] ucode_data,
  output logic         acknowledge,
  output logic [1:0]   result_status,
  output logic [255:0] result_data,
  output logic         running,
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

  // base revision; the final revision reads 0x50504501
  localparam logic [31:0] IDENTIFICATION = 32'h5050_4500;
  localparam logic [7:0] PASS_LIMIT_RESET = 8'd8;

  // register index, byte address / 4
  localparam logic [2:0] INDEX_ID = 3'd0;
  localparam logic [2:0] INDEX_CONTROL = 3'd1;
  localparam logic [2:0] INDEX_STATUS = 3'd2;
  localparam logic [2:0] INDEX_PASS_LIMIT = 3'd3;
  localparam logic [2:0] INDEX_START_ADDR = 3'd4;
  localparam logic [2:0] INDEX_VERDICTS = 3'd5;
  localparam logic [2:0] INDEX_ABORTS = 3'd6;

  logic         request_sync;
  logic         executing;
  logic         waiting;
  logic         abandoned;
  logic         idle;
  logic         capture;
  logic         slot_command;
  logic         register_write;
  logic         returned;
  logic         access_map;
  logic         access_ucode;
  logic         access_write;
  logic [2:0]   access_index;
  logic [9:0]   access_data;
  logic [255:0] payload;
  logic         verdict;
  logic         verdict_abort;
  logic [31:0]  verdicts;
  logic [31:0]  aborts;
  logic [31:0]  register_read;

  ppe_sync u_request_sync (
    .clk      (clk),
    .reset_n  (core_reset_n),
    .data_in  (request),
    .data_out (request_sync)
  );

  // access sequence
  assign idle = !executing && !mgmt_request && !waiting && !acknowledge;
  assign capture = idle && request_sync;
  assign slot_command = access_map || access_ucode;
  assign returned = waiting && mgmt_done;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      running <= 1'b0;
      executing <= 1'b0;
      mgmt_request <= 1'b0;
      waiting <= 1'b0;
      abandoned <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      running <= 1'b1;
      executing <= capture;
      if (executing && slot_command && request_sync) begin
        mgmt_request <= 1'b1;
      end else if (mgmt_grant || !request_sync) begin
        mgmt_request <= 1'b0;
      end
      if (mgmt_request && mgmt_grant) begin
        waiting <= 1'b1;
      end else if (mgmt_done) begin
        waiting <= 1'b0;
      end
      if (mgmt_request && mgmt_grant) begin
        abandoned <= !request_sync;
      end else if (!request_sync) begin
        abandoned <= 1'b1;
      end
      if (executing && !slot_command && request_sync) begin
        acknowledge <= 1'b1;
      end else if (returned && request_sync && !abandoned) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // The port side holds these while request is high. They are taken three or four clk edges after
  // its rise, well inside the csr_clk cycle before the port could change them, even if a port
  // reset follows.
  always_ff @(posedge clk) begin
    if (capture) begin
      access_map <= command_map;
      access_ucode <= command_ucode;
      access_write <= command_write;
      access_index <= command_index;
      access_data <= command_data;
    end
  end

  // core registers
  assign register_write = executing && request_sync && access_write && !slot_command;

  // the verdict pulse may come straight from vout_ready, so it is registered before the adders
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      verdict <= 1'b0;
    end else begin
      verdict <= verdict_taken;
    end
    verdict_abort <= verdict_aborted;
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      cfg_pause <= 1'b0;
      cfg_abort_all <= 1'b0;
      cfg_map_updates <= 1'b0;
      cfg_pass_limit <= PASS_LIMIT_RESET;
      cfg_start_addr <= 6'd0;
      verdicts <= 32'd0;
      aborts <= 32'd0;
    end else begin
      if (register_write && access_index == INDEX_CONTROL) begin
        cfg_pause <= access_data[0];
        cfg_abort_all <= access_data[1];
        cfg_map_updates <= access_data[2];
      end
      if (register_write && access_index == INDEX_PASS_LIMIT) begin
        cfg_pass_limit <= access_data[7:0];
      end
      if (register_write && access_index == INDEX_START_ADDR) begin
        cfg_start_addr <= access_data[5:0];
      end
      if (verdict) begin
        verdicts <= verdicts + 32'd1;
      end
      if (verdict && verdict_abort) begin
        aborts <= aborts + 32'd1;
      end
    end
  end

  always_comb begin
    case (access_index)
      INDEX_ID: register_read = IDENTIFICATION;
      INDEX_CONTROL: register_read = {29'd0, cfg_map_updates, cfg_abort_all, cfg_pause};
      INDEX_STATUS: register_read = {15'd0, status_inflight == 6'd0, 5'd0, status_held, 2'd0, status_inflight};
      INDEX_PASS_LIMIT: register_read = {24'd0, cfg_pass_limit};
      INDEX_START_ADDR: register_read = {26'd0, cfg_start_addr};
      INDEX_VERDICTS: register_read = verdicts;
      INDEX_ABORTS: register_read = aborts;
      default: register_read = 32'd0;
    endcase
  end

  // payload: slot data until the grant, then the result, held while acknowledge is high
  always_ff @(posedge clk) begin
    if (capture) begin
      payload[255:128] <= ucode_data[255:128];
      payload[127:0] <= command_map ? {map_value, map_key} : ucode_data[127:0];
    end
    if (executing && !slot_command) begin
      payload[31:0] <= register_read;
    end
    if (returned && access_map) begin
      result_status <= mgmt_status;
      payload[63:0] <= mgmt_result;
    end
    if (returned && access_ucode) begin
      payload <= mgmt_ucode_result;
    end
  end

  assign result_data = payload;

  // management slot; a map command carries its key and value in the low half of the payload,
  // which the tile ignores for a map slot
  assign mgmt_kind = access_ucode ? ppe_pkg::SLOT_UCODE : ppe_pkg::SLOT_MAP;
  assign mgmt_op = access_ucode ? (access_write ? ppe_pkg::MGMT_UCODE_WRITE : ppe_pkg::MGMT_UCODE_READ) : {1'b0, access_data[1:0]};
  assign mgmt_tile = access_ucode ? access_data[9:8] : access_data[5:4];
  assign mgmt_addr = access_ucode ? access_data[5:0] : 6'd0;
  assign mgmt_key = payload[63:0];
  assign mgmt_value = payload[127:64];
  assign mgmt_ucode = payload;

  // invariants
  assert property (@(posedge clk) disable iff (!core_reset_n) mgmt_grant |-> mgmt_request);
  assert property (@(posedge clk) disable iff (!core_reset_n) mgmt_done |-> waiting);

endmodule
