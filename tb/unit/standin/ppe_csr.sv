// Stand-in for the unit test only: the register port sampled in the clk domain.
module ppe_csr
  import ppe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_reset_n,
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
  logic [1:0] req_sync;
  logic waiting;
  logic [31:0] verdicts, aborts;
  logic [1:0] map_status;
  logic [63:0] map_result;
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      req_sync <= '0; csr_ack <= 1'b0; waiting <= 1'b0; mgmt_request <= 1'b0;
      cfg_pause <= 1'b0; cfg_abort_all <= 1'b0; cfg_map_updates <= 1'b0;
      cfg_pass_limit <= 8'd8; cfg_start_addr <= 6'd0; verdicts <= '0; aborts <= '0;
      mgmt_key <= '0; mgmt_value <= '0; map_status <= '0; map_result <= '0;
    end else begin
      req_sync <= {req_sync[0], csr_req};
      if (verdict_taken) verdicts <= verdicts + 1;
      if (verdict_taken && verdict_aborted) aborts <= aborts + 1;
      if (mgmt_grant) mgmt_request <= 1'b0;
      if (mgmt_done && waiting) begin
        waiting <= 1'b0; csr_ack <= 1'b1; map_status <= mgmt_status; map_result <= mgmt_result;
      end
      if (!req_sync[1]) csr_ack <= 1'b0;
      else if (!csr_ack && !waiting) begin
        if (csr_we) begin
          case (csr_addr)
            20'h004: {cfg_map_updates, cfg_abort_all, cfg_pause} <= csr_wdata[2:0];
            20'h00C: cfg_pass_limit <= csr_wdata[7:0];
            20'h010: cfg_start_addr <= csr_wdata[5:0];
            20'h100: mgmt_key[31:0] <= csr_wdata;
            20'h104: mgmt_key[63:32] <= csr_wdata;
            20'h108: mgmt_value[31:0] <= csr_wdata;
            20'h10C: mgmt_value[63:32] <= csr_wdata;
            default: ;
          endcase
          if (csr_addr == 20'h110) begin
            mgmt_request <= 1'b1; mgmt_op <= {1'b0, csr_wdata[1:0]}; mgmt_tile <= csr_wdata[5:4];
            waiting <= 1'b1;
          end else csr_ack <= 1'b1;
        end else begin
          case (csr_addr)
            20'h004: csr_rdata <= {29'd0, cfg_map_updates, cfg_abort_all, cfg_pause};
            20'h008: csr_rdata <= {15'd0, status_inflight == 6'd0, 5'd0, status_held, 2'd0, status_inflight};
            20'h00C: csr_rdata <= {24'd0, cfg_pass_limit};
            20'h014: csr_rdata <= verdicts;
            20'h018: csr_rdata <= aborts;
            20'h114: csr_rdata <= {30'd0, map_status};
            20'h118: csr_rdata <= map_result[31:0];
            20'h11C: csr_rdata <= map_result[63:32];
            default: csr_rdata <= '0;
          endcase
          csr_ack <= 1'b1;
        end
      end
    end
  end
  assign mgmt_kind = SLOT_MAP;
  assign mgmt_addr = '0;
  assign mgmt_ucode = '0;
  wire unused = rst_n ^ csr_clk ^ csr_rst_n ^ (^mgmt_ucode_result);
endmodule
