// Register port, csr_clk side
//
// The host's four-phase access is answered here. Registers from 0x100 up (map and microcode
// staging, map results) live on this side and are served locally; an access to a core register
// or a map or microcode command raises request to the core half and holds the command and the
// staging registers until the core's acknowledge comes back through a synchronizer. Results are
// taken and csr_ack raised only while the core-ready flag is set, which rst_n clears at once.

module ppe_csr_port (
  input  logic         csr_clk,
  input  logic         csr_rst_n,
  input  logic         rst_n,
  input  logic         csr_req,
  input  logic         csr_we,
  // byte address, bits 1:0 ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  csr_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,
  output logic         request,
  output logic         command_map,
  output logic         command_ucode,
  output logic         command_write,
  output logic [2:0]   command_index,
  output logic [9:0]   command_data,
  output logic [63:0]  map_key,
  output logic [63:0]  map_value,
  output logic [255:0] ucode_data,
  input  logic         acknowledge,
  input  logic [1:0]   result_status,
  input  logic [255:0] result_data,
  input  logic         running
);

  // word addresses
  localparam logic [17:0] WORD_CORE_LAST = 18'h006;
  localparam logic [17:0] WORD_MAP_KEY_LOW = 18'h040;
  localparam logic [17:0] WORD_MAP_KEY_HIGH = 18'h041;
  localparam logic [17:0] WORD_MAP_VALUE_LOW = 18'h042;
  localparam logic [17:0] WORD_MAP_VALUE_HIGH = 18'h043;
  localparam logic [17:0] WORD_MAP_CMD = 18'h044;
  localparam logic [17:0] WORD_MAP_STATUS = 18'h045;
  localparam logic [17:0] WORD_MAP_RESULT_LOW = 18'h046;
  localparam logic [17:0] WORD_MAP_RESULT_HIGH = 18'h047;
  localparam logic [14:0] WORD_UCODE_DATA = 15'h010;
  localparam logic [17:0] WORD_UCODE_CMD = 18'h088;

  localparam int UCODE_CMD_WRITE = 12;

  // The synchronized reset clears the synchronizers asynchronously and every other flop at an edge.
  /* verilator lint_off SYNCASYNCNET */
  logic        csr_reset_n;
  /* verilator lint_on SYNCASYNCNET */
  logic        core_ready;
  logic        acknowledge_sync;
  logic        ack_hold;
  logic [17:0] word;
  logic        core_register;
  logic        map_command;
  logic        ucode_command;
  logic        ucode_word;
  logic        remote;
  logic        idle;
  logic        issue;
  logic        local_done;
  logic        local_write;
  logic        complete;
  logic [31:0] local_read;
  logic [31:0] read_data;
  logic [1:0]  map_status;
  logic [63:0] map_result;

  // synchronizers
  ppe_reset_sync u_reset_sync (
    .clk         (csr_clk),
    .reset_in_n  (csr_rst_n),
    .reset_out_n (csr_reset_n)
  );

  // rst_n clears the flag at once. Its release on the raw rst_n is safe, because running is
  // still low then and the flag waits for the core half to come out of reset.
  ppe_sync u_core_ready_sync (
    .clk      (csr_clk),
    .reset_n  (rst_n),
    .data_in  (running),
    .data_out (core_ready)
  );

  ppe_sync u_acknowledge_sync (
    .clk      (csr_clk),
    .reset_n  (csr_reset_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // address decode
  assign word = csr_addr[19:2];
  assign core_register = word <= WORD_CORE_LAST;
  assign map_command = csr_we && word == WORD_MAP_CMD && csr_wdata[1:0] != 2'd0;
  assign ucode_command = csr_we && word == WORD_UCODE_CMD;
  assign ucode_word = word[17:3] == WORD_UCODE_DATA;
  assign remote = core_register || map_command || ucode_command;

  // handshake
  assign idle = !request && !ack_hold;
  assign issue = idle && csr_req && remote && !acknowledge_sync;
  assign local_done = idle && csr_req && !remote && core_ready;
  assign local_write = local_done && csr_we;
  // The core drops acknowledge in the first clk cycle of a core reset, and the flag returns only
  // after the reset's minimum length and two synchronizers, so an acknowledge left over from
  // before the reset has gone from acknowledge_sync by then.
  assign complete = request && csr_req && core_ready && acknowledge_sync;

  // A core reset while the access waits for csr_req to fall sends it back to idle, so it is
  // carried out again once the core is back.
  always_ff @(posedge csr_clk) begin
    if (!csr_reset_n) begin
      request <= 1'b0;
      ack_hold <= 1'b0;
    end else begin
      if (issue) begin
        request <= 1'b1;
      end else if (complete || !csr_req) begin
        request <= 1'b0;
      end
      if (local_done || complete) begin
        ack_hold <= 1'b1;
      end else if (!csr_req || !core_ready) begin
        ack_hold <= 1'b0;
      end
    end
  end

  assign csr_ack = ack_hold && core_ready && csr_reset_n;

  // command held for the core
  always_ff @(posedge csr_clk) begin
    if (issue) begin
      command_map <= map_command;
      command_ucode <= ucode_command;
      command_write <= ucode_command ? csr_wdata[UCODE_CMD_WRITE] : csr_we;
      command_index <= word[2:0];
      command_data <= csr_wdata[9:0];
    end
  end

  // local read
  always_comb begin
    case (word)
      WORD_MAP_KEY_LOW: local_read = map_key[31:0];
      WORD_MAP_KEY_HIGH: local_read = map_key[63:32];
      WORD_MAP_VALUE_LOW: local_read = map_value[31:0];
      WORD_MAP_VALUE_HIGH: local_read = map_value[63:32];
      WORD_MAP_STATUS: local_read = {30'd0, map_status};
      WORD_MAP_RESULT_LOW: local_read = map_result[31:0];
      WORD_MAP_RESULT_HIGH: local_read = map_result[63:32];
      default: local_read = 32'd0;
    endcase
    if (ucode_word) begin
      local_read = ucode_data[32*word[2:0] +: 32];
    end
  end

  always_ff @(posedge csr_clk) begin
    if (local_done) begin
      read_data <= local_read;
    end else if (complete && !command_map && !command_ucode && !command_write) begin
      read_data <= result_data[31:0];
    end
  end

  assign csr_rdata = read_data;

  // staging and result registers
  always_ff @(posedge csr_clk) begin
    if (!csr_reset_n) begin
      map_key <= '0;
      map_value <= '0;
      ucode_data <= '0;
      map_status <= '0;
      map_result <= '0;
    end else begin
      if (local_write && word == WORD_MAP_KEY_LOW) begin
        map_key[31:0] <= csr_wdata;
      end
      if (local_write && word == WORD_MAP_KEY_HIGH) begin
        map_key[63:32] <= csr_wdata;
      end
      if (local_write && word == WORD_MAP_VALUE_LOW) begin
        map_value[31:0] <= csr_wdata;
      end
      if (local_write && word == WORD_MAP_VALUE_HIGH) begin
        map_value[63:32] <= csr_wdata;
      end
      for (int i = 0; i < 8; i++) begin
        if (local_write && ucode_word && word[2:0] == 3'(i)) begin
          ucode_data[32*i +: 32] <= csr_wdata;
        end
      end
      if (complete && command_map) begin
        map_status <= result_status;
        map_result <= result_data[63:0];
      end
      if (complete && command_ucode && !command_write) begin
        ucode_data <= result_data;
      end
    end
  end

endmodule
