// =============================================================================
// ahb_slave.sv
// AHB-Lite register slave and command channel request side
// =============================================================================

module ahb_slave (
  input  logic         hclk,
  input  logic         reset_n,
  input  logic         scan_en,

  // AHB-Lite
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // Command channel
  output logic         request,
  output logic         command_write,
  output logic [5:0]   command_register,
  output logic [31:0]  command_data,
  input  logic         acknowledge,
  input  logic [31:0]  core_read_data,

  // Core status (clk domain)
  input  logic         core_ready,
  input  logic         core_serving,
  input  logic         core_enable,

  // Staging registers
  output logic [15:0]  table_address,
  output logic [127:0] table_entry,
  output logic [9:0]   action_address,
  output logic [31:0]  action_data
);

  // Register word offsets (byte offset / 4)
  localparam logic [5:0] REGISTER_ID             = 6'h00;
  localparam logic [5:0] REGISTER_STATUS         = 6'h01;
  localparam logic [5:0] REGISTER_CTRL           = 6'h02;
  localparam logic [5:0] REGISTER_DEFAULT_ACTION = 6'h03;
  localparam logic [5:0] REGISTER_FLUSH          = 6'h04;
  localparam logic [5:0] REGISTER_TBL_ADDR       = 6'h08;
  localparam logic [5:0] REGISTER_TBL_DATA0      = 6'h09;
  localparam logic [5:0] REGISTER_TBL_DATA1      = 6'h0A;
  localparam logic [5:0] REGISTER_TBL_DATA2      = 6'h0B;
  localparam logic [5:0] REGISTER_TBL_DATA3      = 6'h0C;
  localparam logic [5:0] REGISTER_TBL_COMMIT     = 6'h0D;
  localparam logic [5:0] REGISTER_TBL_FILL       = 6'h0E;
  localparam logic [5:0] REGISTER_ACT_ADDR       = 6'h10;
  localparam logic [5:0] REGISTER_ACT_DATA       = 6'h11;
  localparam logic [5:0] REGISTER_ACT_COMMIT     = 6'h12;
  localparam logic [5:0] REGISTER_CNT_WINDOWS    = 6'h20;
  localparam logic [5:0] REGISTER_CNT_EVICTIONS  = 6'h24;

  localparam logic [31:0] ID_VALUE = 32'h4450_0103;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_LOCAL,
    PHASE_CORE_WAIT,
    PHASE_CORE_DONE,
    PHASE_ERROR_FIRST,
    PHASE_ERROR_SECOND
  } phase_t;

  typedef enum logic [2:0] {
    CLASS_UNMAPPED,
    CLASS_LOCAL_READ_ONLY,
    CLASS_LOCAL,
    CLASS_CORE,
    CLASS_CORE_WRITE_ONLY,
    CLASS_CORE_READ_ONLY
  } access_class_t;

  phase_t            phase;
  phase_t            phase_next;

  logic              reset_active;
  logic              data_phase;
  logic              acknowledge_seen;
  logic [2:0]        status_sync;
  logic              ready_seen;
  logic              serving_seen;
  logic              enable_seen;

  logic              transfer;
  logic [5:0]        offset;
  logic              offset_valid;
  access_class_t     access_class;
  logic              read_only;
  logic              write_only;
  logic              core_access;
  logic              transfer_error;

  logic [5:0]        address;
  logic              write;
  logic              core_allowed;
  logic              local_write;
  logic [31:0]       local_read;
  logic [7:0]        id_revision;
  logic [31:0]       core_result;
  logic              core_result_clk;
  logic              command_clk;
  logic [4:0]        staging_clk;
  logic [4:0]        staging_load;
  logic [3:0][31:0]  table_words;

  // ---------------------------------------------------------------------------
  // Crossings into hclk
  // ---------------------------------------------------------------------------

  sync_2ff u_acknowledge_sync (
    .clk      (hclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  sync_2ff #(
    .WIDTH (3)
  ) u_status_sync (
    .clk      (hclk),
    .data_in  ({core_enable, core_serving, core_ready}),
    .data_out (status_sync)
  );

  assign reset_active = ~reset_n;
  assign ready_seen   = status_sync[0] & reset_n;
  assign serving_seen = status_sync[1] & reset_n;
  assign enable_seen  = status_sync[2] & reset_n;

  // ---------------------------------------------------------------------------
  // Address phase decode
  // ---------------------------------------------------------------------------

  assign transfer     = ahb_hsel & ahb_htrans[1];
  assign offset       = ahb_haddr[7:2];
  assign offset_valid = (ahb_haddr[15:8] == 8'd0) & (ahb_haddr[1:0] == 2'd0) & (ahb_hsize == 3'b010);

  always_comb begin
    case (offset)
      REGISTER_ID,
      REGISTER_STATUS:         access_class = CLASS_LOCAL_READ_ONLY;
      REGISTER_TBL_ADDR,
      REGISTER_TBL_DATA0,
      REGISTER_TBL_DATA1,
      REGISTER_TBL_DATA2,
      REGISTER_TBL_DATA3,
      REGISTER_ACT_ADDR,
      REGISTER_ACT_DATA:       access_class = CLASS_LOCAL;
      REGISTER_CTRL,
      REGISTER_DEFAULT_ACTION: access_class = CLASS_CORE;
      REGISTER_FLUSH,
      REGISTER_TBL_COMMIT,
      REGISTER_TBL_FILL,
      REGISTER_ACT_COMMIT:     access_class = CLASS_CORE_WRITE_ONLY;
      default: begin
        if (offset >= REGISTER_CNT_WINDOWS && offset <= REGISTER_CNT_EVICTIONS) begin
          access_class = CLASS_CORE_READ_ONLY;
        end else begin
          access_class = CLASS_UNMAPPED;
        end
      end
    endcase
  end

  assign read_only   = (access_class == CLASS_LOCAL_READ_ONLY) | (access_class == CLASS_CORE_READ_ONLY);
  assign write_only  = access_class == CLASS_CORE_WRITE_ONLY;
  assign core_access = (access_class == CLASS_CORE)
                     | (access_class == CLASS_CORE_READ_ONLY)
                     | write_only;

  assign transfer_error = ~offset_valid
                        | (access_class == CLASS_UNMAPPED)
                        | (read_only & ahb_hwrite)
                        | (write_only & ~ahb_hwrite);

  // ---------------------------------------------------------------------------
  // Data phase
  // ---------------------------------------------------------------------------

  // This register keeps no reset so that a transfer addressed while hresetn
  // is asserted is still known when the reset ends.
  always_ff @(posedge hclk) begin
    if (ahb_hready) begin
      data_phase <= transfer;
    end
  end

  // The FLUSH write waits through its own flush, every other core access
  // ends with ERROR once the core is not ready.
  assign core_allowed = ready_seen | ((command_register == REGISTER_FLUSH) & serving_seen);

  always_comb begin
    phase_next = phase;
    case (phase)
      PHASE_IDLE,
      PHASE_LOCAL,
      PHASE_CORE_DONE,
      PHASE_ERROR_SECOND: begin
        if (!ahb_hready || !transfer) begin
          phase_next = PHASE_IDLE;
        end else if (transfer_error || (core_access && !ready_seen)) begin
          phase_next = PHASE_ERROR_FIRST;
        end else if (core_access) begin
          phase_next = PHASE_CORE_WAIT;
        end else begin
          phase_next = PHASE_LOCAL;
        end
      end
      PHASE_CORE_WAIT: begin
        if (request && acknowledge_seen) begin
          phase_next = PHASE_CORE_DONE;
        end else if (request && !core_allowed) begin
          phase_next = PHASE_ERROR_FIRST;
        end else if (!request && !ready_seen) begin
          phase_next = PHASE_ERROR_FIRST;
        end
      end
      PHASE_ERROR_FIRST: begin
        phase_next = PHASE_ERROR_SECOND;
      end
      default: begin
        phase_next = PHASE_IDLE;
      end
    endcase
  end

  // A transfer addressed at any edge while the synchronized reset is active,
  // the last such edge included, ends with ERROR and no effect once the
  // reset ends. With ahb_hready low the held transfer counts.
  always_ff @(posedge hclk) begin
    if (reset_active) begin
      phase <= (ahb_hready ? transfer : data_phase) ? PHASE_ERROR_FIRST : PHASE_IDLE;
    end else begin
      phase <= phase_next;
    end
  end

  always_ff @(posedge hclk) begin
    if (ahb_hready && !reset_active) begin
      address <= offset;
      write   <= ahb_hwrite;
    end
  end

  // A transfer addressed during the reset is held off until it ends.
  always_comb begin
    if (reset_active) begin
      ahb_hreadyout = ~data_phase;
      ahb_hresp     = 1'b0;
    end else begin
      ahb_hreadyout = (phase != PHASE_CORE_WAIT) & (phase != PHASE_ERROR_FIRST);
      ahb_hresp     = (phase == PHASE_ERROR_FIRST) | (phase == PHASE_ERROR_SECOND);
    end
  end

  assign ahb_hrdata = (phase == PHASE_CORE_DONE) ? core_result : ((phase == PHASE_LOCAL) ? local_read : 32'd0);

  // ---------------------------------------------------------------------------
  // Command channel request side
  // ---------------------------------------------------------------------------

  // A new request waits for the acknowledge of an abandoned one to fall.
  always_ff @(posedge hclk) begin
    if (reset_active) begin
      request <= 1'b0;
    end else if (phase == PHASE_CORE_WAIT) begin
      if (request) begin
        request <= ~acknowledge_seen & core_allowed;
      end else begin
        request <= ~acknowledge_seen & ready_seen;
      end
    end else begin
      request <= 1'b0;
    end
  end

  clock_gate u_command_gate (
    .clk       (hclk),
    .enable    ((phase == PHASE_CORE_WAIT) & ~request),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_write    <= write;
    command_register <= address;
    command_data     <= ahb_hwdata;
  end

  clock_gate u_result_gate (
    .clk       (hclk),
    .enable    ((phase == PHASE_CORE_WAIT) & request & acknowledge_seen),
    .scan_en   (scan_en),
    .gated_clk (core_result_clk)
  );

  always_ff @(posedge core_result_clk) begin
    core_result <= core_read_data;
  end

  // ---------------------------------------------------------------------------
  // Staging registers
  // ---------------------------------------------------------------------------

  // Staging holds no reset, because the core can still be reading it in the
  // cycles after hresetn arrives.
  assign local_write = (phase == PHASE_LOCAL) & write;

  assign staging_load[0] = local_write & (address == REGISTER_TBL_DATA0);
  assign staging_load[1] = local_write & (address == REGISTER_TBL_DATA1);
  assign staging_load[2] = local_write & (address == REGISTER_TBL_DATA2);
  assign staging_load[3] = local_write & (address == REGISTER_TBL_DATA3);
  assign staging_load[4] = local_write & (address == REGISTER_ACT_DATA);

  for (genvar index = 0; index < 5; index++) begin : g_staging
    clock_gate u_staging_gate (
      .clk       (hclk),
      .enable    (staging_load[index]),
      .scan_en   (scan_en),
      .gated_clk (staging_clk[index])
    );
  end

  for (genvar index = 0; index < 4; index++) begin : g_table_word
    logic [31:0] stored;

    always_ff @(posedge staging_clk[index]) begin
      stored <= ahb_hwdata;
    end

    assign table_words[index] = stored;
  end

  always_ff @(posedge staging_clk[4]) begin
    action_data <= ahb_hwdata;
  end

  assign table_entry = table_words;

  // Commit completion steps the address, wrapping within the table or rule range.
  always_ff @(posedge hclk) begin
    if (local_write && address == REGISTER_TBL_ADDR) begin
      table_address <= ahb_hwdata[15:0];
    end else if (phase == PHASE_CORE_WAIT && phase_next == PHASE_CORE_DONE && command_register == REGISTER_TBL_COMMIT) begin
      table_address[7:0] <= table_address[7:0] + 8'd1;
    end
  end

  always_ff @(posedge hclk) begin
    if (local_write && address == REGISTER_ACT_ADDR) begin
      action_address <= ahb_hwdata[9:0];
    end else if (phase == PHASE_CORE_WAIT && phase_next == PHASE_CORE_DONE && command_register == REGISTER_ACT_COMMIT) begin
      action_address <= action_address + 10'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Metal revision, ID[7:0]
  // ---------------------------------------------------------------------------

  for (genvar index = 0; index < 8; index++) begin : g_id_revision
    revision_bit #(.VALUE (ID_VALUE[index])) u_revision (.value (id_revision[index]));
  end

  // ---------------------------------------------------------------------------
  // Local read data
  // ---------------------------------------------------------------------------

  always_comb begin
    case (address)
      REGISTER_ID:        local_read = {ID_VALUE[31:8], id_revision};
      REGISTER_STATUS:    local_read = {30'd0, enable_seen, ready_seen};
      REGISTER_TBL_ADDR:  local_read = {16'd0, table_address};
      REGISTER_TBL_DATA0: local_read = table_words[0];
      REGISTER_TBL_DATA1: local_read = table_words[1];
      REGISTER_TBL_DATA2: local_read = table_words[2];
      REGISTER_TBL_DATA3: local_read = table_words[3];
      REGISTER_ACT_ADDR:  local_read = {22'd0, action_address};
      REGISTER_ACT_DATA:  local_read = action_data;
      default:            local_read = 32'd0;
    endcase
  end

endmodule
