// Single-port SRAM 256x32, behavioural model

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] memory [0:255];
  logic [31:0] stuck_mask;
  logic [31:0] stuck_ones;
  string      stuck_text;
  int         stuck_bit;
  int         stuck_value;

  // Find the text anywhere in the instance path. A netlist flattened by
  // Yosys names the macro \u_jb_ram.u_macro directly under dut, so a whole
  // path never matches both views.
  function automatic bit path_contains(string path, string text);
    for (int i = 0; i + text.len() <= path.len(); i++) begin
      if (path.substr(i, i + text.len() - 1) == text) return 1;
    end
    return 0;
  endfunction

  // Set up the stuck-bit test hook
  initial begin
    stuck_mask = '0;
    stuck_ones = '0;
    stuck_bit = 5;
    stuck_value = 1;
    void'($value$plusargs("stuck_bit=%d", stuck_bit));
    void'($value$plusargs("stuck_value=%d", stuck_value));
    if ($value$plusargs("stuck_macro=%s", stuck_text) && stuck_text.len() > 0
        && path_contains($sformatf("%m"), stuck_text)
        && stuck_bit >= 0 && stuck_bit < 32) begin
      stuck_mask[stuck_bit] = 1'b1;
      stuck_ones[stuck_bit] = stuck_value != 0;
      $display("%m: read bit %0d stuck at %0d", stuck_bit, stuck_value != 0);
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= (memory[addr_in] & ~stuck_mask) | stuck_ones;
    end
  end

endmodule
