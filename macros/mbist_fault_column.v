// =============================================================================
// mbist_fault_column.v
// Test-only faulty bit column of an SRAM model
// =============================================================================

module mbist_fault_column #(
  parameter int WIDTH = 128
) (
  input              clk,
  input              ce_in,
  input              we_in,
  input  [7:0]       addr_in,
  input  [WIDTH-1:0] wd_in,
  input  [WIDTH-1:0] stored_word,
  output [WIDTH-1:0] read_word
);

  // With +mbist_faults, and without +skip_mbist_faults, each macro shows one
  // faulty bit column on its reads in two fixed windows of simulation time:
  // fault set 1 from 70 us, fault set 2 from 100 us, and none again from
  // 130 us. A write to the aggressor word also lands on the victim cell, and
  // the stuck cell reads its stuck value. The testbench derives the same
  // sites from the same macro names and starts one MBIST run in each window.
  // Without the plusarg fault_read passes every word unchanged.
  localparam real FAULT_START_NS  = 70000.0;
  localparam real FAULT_WINDOW_NS = 30000.0;

  string       fault_macro;
  reg          fault_enable;
  reg  [33:0]  fault_codes [1:2];
  reg  [33:0]  fault_next;
  reg  [33:0]  fault_code;
  reg          fault_victim_set;
  reg          fault_victim_value;
  real         fault_now_ns;

  // Canonical macro name from an instance path, or "" for no macro. The
  // tokens are searched anywhere, so separators and escaped names of a
  // flattened netlist give the same result as the RTL hierarchy.
  function automatic string mbist_fault_name(input string path);
    string slice;
    string macro;
    string rest;
    slice = "";
    macro = "";
    for (int i = 0; i < path.len(); i++) begin
      rest = path.substr(i, path.len() - 1);
      if (rest.len() >= 8 && rest.substr(0, 6) == "u_slice" && rest[7] >= "0" && rest[7] <= "9") begin
        slice = rest.substr(0, 7);
      end else if (rest.len() >= 10 && rest.substr(0, 5) == "u_lane" && rest[6] >= "0" && rest[6] <= "9" &&
                   (rest.substr(7, 9) == "_lo" || rest.substr(7, 9) == "_hi")) begin
        macro = rest.substr(0, 9);
      end else if (rest.len() >= 8 && (rest.substr(0, 7) == "u_vec_lo" || rest.substr(0, 7) == "u_vec_hi")) begin
        macro = rest.substr(0, 7);
      end else if (rest.len() >= 5 && rest.substr(0, 4) == "u_ctx") begin
        macro = "u_ctx";
      end else if (rest.len() >= 6 && rest.substr(0, 4) == "u_act" && rest[5] >= "0" && rest[5] <= "3") begin
        macro = rest.substr(0, 5);
      end
    end
    if (macro == "") return "";
    if ((slice == "") != (macro == "u_ctx" || macro.substr(0, 4) == "u_act")) return "";
    if (slice == "") return {macro, "/u_ram"};
    return {slice, "/", macro, "/u_ram"};
  endfunction

  // Fault site of a macro in fault set 1 or 2, packed as {active, stuck
  // value, stuck address, victim, aggressor, data bit}. A write to the
  // aggressor word also lands on the victim, and the stuck cell sits far
  // above both, so that the first failing address is never the last one.
  // Set 2 leaves slices 1 and 3 clean and picks about a third of the rest.
  function automatic logic [33:0] mbist_fault_code(input string name, input int fault_set, input int width);
    logic [31:0] hash;
    logic [31:0] mixed;
    int          victim;
    int          aggressor;
    int          stuck_address;
    logic        stuck_value;
    logic        active;
    hash = 32'h811C_9DC5;
    for (int i = 0; i < name.len(); i++) begin
      hash = (hash ^ 32'(name[i])) * 32'h0100_0193;
    end
    hash  = (hash ^ 32'(fault_set)) * 32'h0100_0193;
    mixed = (hash ^ (hash >> 15)) * 32'h2C1B_3C6D;
    mixed = mixed ^ (mixed >> 12);
    victim = 20 + int'(hash[15:0] % 77);
    if (mixed[0] == 1'b0) begin
      aggressor     = victim - 1 - int'(mixed[11:4] % 13);
      stuck_address = victim + 100 + int'(mixed[23:12] % 50);
      stuck_value   = 1'b1;
    end else begin
      aggressor     = victim + 3 + int'(mixed[11:4] % 11);
      stuck_address = victim + 120 + int'(mixed[23:12] % 40);
      stuck_value   = 1'b0;
    end
    case (fault_set)
      1:       active = (name != "");
      2:       active = (name != "") && name.substr(0, 7) != "u_slice1" && name.substr(0, 7) != "u_slice3" &&
                        (mixed[31:24] % 3 == 0);
      default: active = 1'b0;
    endcase
    return {active, stuck_value, 8'(stuck_address), 8'(victim), 8'(aggressor), 8'(int'(hash[31:16]) % width)};
  endfunction

  initial begin
    fault_macro    = mbist_fault_name($sformatf("%m"));
    fault_enable   = $test$plusargs("mbist_faults") && !$test$plusargs("skip_mbist_faults") && fault_macro != "";
    fault_codes[1] = mbist_fault_code(fault_macro, 1, WIDTH);
    fault_codes[2] = mbist_fault_code(fault_macro, 2, WIDTH);
    fault_code         = 34'd0;
    fault_victim_set   = 1'b0;
    fault_victim_value = 1'b0;
  end

  // Site of the current window, and the victim cell's own value
  always @(posedge clk) begin
    if (fault_enable) begin
      fault_now_ns = $realtime / 1.0ns;
      if (fault_now_ns >= FAULT_START_NS && fault_now_ns < FAULT_START_NS + FAULT_WINDOW_NS) begin
        fault_next = fault_codes[1];
      end else if (fault_now_ns >= FAULT_START_NS + FAULT_WINDOW_NS && fault_now_ns < FAULT_START_NS + 2.0 * FAULT_WINDOW_NS) begin
        fault_next = fault_codes[2];
      end else begin
        fault_next = 34'd0;
      end
      fault_code <= fault_next;
      if (fault_next != fault_code) begin
        fault_victim_set <= 1'b0;
      end else if (fault_code[33] && ce_in === 1'b1 && we_in === 1'b1 &&
                   (addr_in == fault_code[23:16] || addr_in == fault_code[15:8])) begin
        fault_victim_set   <= 1'b1;
        fault_victim_value <= wd_in[fault_code[7:0]];
      end
    end
  end

  // Planted stuck cells
  //
  // With +mbist_fault_plan=FILE the cells that FILE lists for this macro
  // read their stuck values for the whole run, and nothing else changes.
  // A line holds the macro as the MBIST testbench names it (u_ctx, u_act2,
  // u_slice1/u_vec_lo), the data bit, the word address in hex and the stuck
  // value. A line that does not parse stops the run, so that a plan never
  // plants less than it lists.
  localparam int PLAN_SITES = 4;

  int          plan_count = 0;
  reg  [7:0]   plan_address [PLAN_SITES];
  int          plan_bit     [PLAN_SITES];
  reg          plan_value   [PLAN_SITES];

  initial begin
    string       plan_file;
    string       plan_macro;
    string       line;
    string       first;
    string       extra;
    int          channel;
    int          line_number;
    int          fields;
    int          data_bit;
    logic [31:0] address;
    int          value;
    if ($value$plusargs("mbist_fault_plan=%s", plan_file)) begin
      plan_macro = mbist_fault_name($sformatf("%m"));
      channel    = $fopen(plan_file, "r");
      if (channel == 0) begin
        $fatal(1, "MBIST FAULT PLAN ERROR: %s cannot be read", plan_file);
      end
      line_number = 0;
      while ($fgets(line, channel) > 0) begin
        line_number++;
        first = "";
        if ($sscanf(line, "%s", first) == 1 && first[0] != "#") begin
          fields = $sscanf(line, "%s %d %h %d", first, data_bit, address, value);
          if ($sscanf(line, "%s %s %s %s %s", extra, extra, extra, extra, extra) == 5) begin
            fields = 5;
          end
          if (fields != 4 || data_bit < 0 || $isunknown(address) || address > 255 || value < 0 || value > 1) begin
            $fatal(1, "MBIST FAULT PLAN ERROR: %s line %0d not parsed", plan_file, line_number);
          end
          if (plan_macro != "" && {first, "/u_ram"} == plan_macro) begin
            if (data_bit >= WIDTH || plan_count == PLAN_SITES) begin
              $fatal(1, "MBIST FAULT PLAN ERROR: %s line %0d has no site in %s", plan_file, line_number, first);
            end
            plan_address[plan_count] = 8'(address);
            plan_bit[plan_count]     = data_bit;
            plan_value[plan_count]   = value[0];
            plan_count++;
            $display("MBIST FAULT PLANTED %s: bit %0d of word 0x%h reads %0d", first, data_bit, 8'(address), value);
          end
        end
      end
      $fclose(channel);
    end
  end

  // Read word as the faulty cells show it
  function automatic [WIDTH-1:0] fault_read(input [WIDTH-1:0] word, input [7:0] address);
    fault_read = word;
    if (fault_enable && fault_code[33]) begin
      if (address == fault_code[23:16] && fault_victim_set) begin
        fault_read[fault_code[7:0]] = fault_victim_value;
      end
      if (address == fault_code[31:24]) begin
        fault_read[fault_code[7:0]] = fault_code[32];
      end
    end
    for (int site = 0; site < plan_count; site++) begin
      if (address == plan_address[site]) begin
        fault_read[plan_bit[site]] = plan_value[site];
      end
    end
  endfunction

  assign read_word = fault_read(stored_word, addr_in);

endmodule
