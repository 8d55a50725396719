// Replay buffer macro clock testbench

module sct_macro_clock_tb;

  import sct_pkg::*;

  localparam int CHAINS = 2;
  localparam int MACROS = CHAINS * MACROS_PER_CHAIN;
  localparam int CHAIN_WORDS = MACROS_PER_CHAIN * MACRO_WORDS;
  localparam int ERROR_LIMIT = 8;

  // Main testbench, stimulus and design
  sct_tb bench ();

  logic core_clk;

  assign core_clk = bench.core_clk;

  // Registered reset of the units
  // The model repeats the reset synchronizer, so that the bench knows each
  // cycle in which the gates must open for reset without looking inside.
  logic reset_meta;
  logic reset_held;
  logic reset_copy;

  always @(posedge core_clk or negedge bench.core_rst_n) begin
    if (!bench.core_rst_n) begin
      reset_meta <= 1'b1;
      reset_held <= 1'b1;
      reset_copy <= 1'b1;
    end else begin
      reset_meta <= 1'b0;
      reset_held <= reset_meta;
      reset_copy <= reset_held;
    end
  end

  // Note what holds at each core clock edge
  // A random start leaves the model unknown until the reset port has been
  // low, so the edges before that are not judged.
  longint edge_number = 0;
  bit reset_edge = 1'b0;
  bit scan_edge = 1'b0;
  bit armed = 1'b0;

  always @(posedge core_clk) begin
    edge_number <= edge_number + 1;
    reset_edge <= reset_copy;
    scan_edge <= bench.scan_en;
    armed <= armed || bench.core_rst_n === 1'b0;
  end

  // Per-chain state
  // Every variable starts from its declaration, because the monitors enrol at
  // time zero in no set order with this module's initial blocks.
  int enrolled = 0;
  bit enrolled_slot [MACROS] = '{default: 1'b0};
  longint chain_edge [CHAINS] = '{default: -1};
  int writes_now [CHAINS] = '{default: 0};
  int reads_now [CHAINS] = '{default: 0};
  int reader [CHAINS] = '{default: -1};
  int writer [CHAINS] = '{default: -1};
  int next_write [CHAINS] = '{default: 0};
  bit written [CHAINS][CHAIN_WORDS] = '{default: '{default: 1'b0}};
  longint writes_checked [CHAINS] = '{default: 0};
  longint reads_checked [CHAINS] = '{default: 0};
  longint reset_edges_checked = 0;
  longint reset_edge_last = -1;
  int error_count = 0;

  // Report
  function automatic void stop_run();
    $display("BENCH FAIL macro clock: %0d errors", error_count);
    $error("macro clock check failed");
  endfunction

  // A simulator that goes on after $error counts the later errors silently.
  function automatic void violation(string message);
    error_count++;
    if (error_count <= ERROR_LIMIT) begin
      $display("ERROR cycle %0d: macro clock: %s", edge_number, message);
    end
    if (error_count == ERROR_LIMIT) begin
      stop_run();
    end
  endfunction

  // Read an index from the instance path
  // The path of a macro reads g_chain[c]...g_macro[m] in the RTL and in a
  // flattened netlist alike, where the name is one escaped identifier.
  function automatic int path_index(string path, string key);
    for (int i = 0; i + key.len() < path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) begin
        byte digit;
        digit = path[i + key.len()];
        if (digit >= "0" && digit <= "9" && path[i + key.len() + 1] == "]") begin
          return int'(digit) - int'("0");
        end
      end
    end
    return -1;
  endfunction

  function automatic void enrol(string path, output int chain, output int slot);
    chain = path_index(path, "g_chain[");
    slot = path_index(path, "g_macro[");
    if (chain < 0 || chain >= CHAINS || slot < 0 || slot >= MACROS_PER_CHAIN) begin
      violation($sformatf("cannot place the macro at %s", path));
      chain = -1;
    end else if (enrolled_slot[chain * MACROS_PER_CHAIN + slot]) begin
      violation($sformatf("a second macro at chain %0d, macro %0d: %s", chain, slot, path));
      chain = -1;
    end else begin
      enrolled_slot[chain * MACROS_PER_CHAIN + slot] = 1'b1;
      enrolled++;
    end
  endfunction

  // Judge one macro at one core clock edge
  // enabled, write and row are the macro pins before the edge, and edges the
  // number of its clock edges at the core clock edge.
  function automatic void judge(int chain, int slot, bit enabled, bit write, logic [7:0] row, longint edges);
    bit open;
    string cause;
    int word;
    if (!armed || chain < 0) begin
      return;
    end
    open = enabled || reset_edge || scan_edge;
    if (edges > 1) begin
      violation($sformatf("chain %0d, macro %0d: %0d clock edges in one cycle", chain, slot, edges));
    end else if (open && edges == 0) begin
      cause = "";
      if (enabled && write) begin
        cause = {cause, " a write"};
      end else if (enabled) begin
        cause = {cause, " a read"};
      end
      if (reset_edge) begin
        cause = {cause, " reset"};
      end
      if (scan_edge) begin
        cause = {cause, " shift"};
      end
      violation($sformatf("chain %0d, macro %0d: no clock edge with%s", chain, slot, cause));
    end else if (!open && edges != 0) begin
      violation($sformatf("chain %0d, macro %0d: clock edge with no access, out of reset and shift", chain, slot));
    end

    // Restart the chain at reset
    if (reset_edge) begin
      next_write[chain] = 0;
      for (int w = 0; w < CHAIN_WORDS; w++) begin
        written[chain][w] = 1'b0;
      end
      if (reset_edge_last != edge_number) begin
        reset_edge_last = edge_number;
        reset_edges_checked++;
      end
      return;
    end

    // Count the chain's accesses in this cycle
    if (chain_edge[chain] != edge_number) begin
      chain_edge[chain] = edge_number;
      writes_now[chain] = 0;
      reads_now[chain] = 0;
    end
    if (!enabled) begin
      return;
    end
    word = slot * MACRO_WORDS + int'(row);
    if (write) begin
      writes_now[chain]++;
      writes_checked[chain]++;
      if (writes_now[chain] > 1) begin
        violation($sformatf("chain %0d, macros %0d and %0d: both written in one cycle", chain, writer[chain], slot));
      end
      writer[chain] = slot;
      if (word != next_write[chain]) begin
        violation($sformatf("chain %0d, macro %0d: word %0d written (row %0d), expected word %0d",
                            chain, slot, word, row, next_write[chain]));
      end
      next_write[chain] = (word + 1) % CHAIN_WORDS;
      written[chain][word] = 1'b1;
    end else begin
      reads_now[chain]++;
      reads_checked[chain]++;
      if (reads_now[chain] > 1) begin
        violation($sformatf("chain %0d, macros %0d and %0d: both read in one cycle", chain, reader[chain], slot));
      end
      reader[chain] = slot;
      if (!written[chain][word]) begin
        violation($sformatf("chain %0d, macro %0d: word %0d read (row %0d), not written since reset",
                            chain, slot, word, row));
      end
    end
  endfunction

  // Check that the run judged every macro, accesses and a reset
  // sct_tb prints BENCH PASS and finishes, so a failure is printed again after
  // it, and a passing run prints nothing more.
  final begin
    if (enrolled != MACROS) begin
      violation($sformatf("%0d macros found, expected %0d", enrolled, MACROS));
    end
    for (int c = 0; c < CHAINS; c++) begin
      if (writes_checked[c] == 0 || reads_checked[c] == 0) begin
        violation($sformatf("chain %0d: %0d writes and %0d reads checked, the run shows nothing", c,
                            writes_checked[c], reads_checked[c]));
      end
    end
    if (reset_edges_checked == 0) begin
      violation("no reset edge checked");
    end
    if (error_count > 0) begin
      stop_run();
    end
  end

endmodule

// Clock and pins of one macro
module sct_macro_clock_monitor (
  input logic       clk,
  input logic       ce_in,
  input logic       we_in,
  input logic [7:0] addr_in
);

  int chain = -1;
  int slot = -1;
  longint edges = 0;
  longint edges_judged = 0;
  bit sampled = 1'b0;
  bit enabled = 1'b0;
  bit write = 1'b0;
  logic [7:0] row = '0;

  initial begin
    sct_macro_clock_tb.enrol($sformatf("%m"), chain, slot);
  end

  always @(posedge clk) begin
    edges++;
  end

  // Judge the last core clock edge at the falling edge after it
  // The pins are taken mid-cycle, where they hold what the gate and the
  // macro see at the next edge.
  always @(negedge sct_macro_clock_tb.core_clk) begin
    if (sampled) begin
      sct_macro_clock_tb.judge(chain, slot, enabled, write, row, edges - edges_judged);
    end
    edges_judged = edges;
    enabled = ce_in;
    write = we_in;
    row = addr_in;
    sampled = 1'b1;
  end

endmodule

bind fakeram7_256x256 sct_macro_clock_monitor clock_monitor (
  .clk    (clk),
  .ce_in  (ce_in),
  .we_in  (we_in),
  .addr_in(addr_in)
);
