// Control registers and clock crossings

module rmw_control (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]  hsize,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic [31:0] cfg_clear_color,
  output logic [3:0]  cfg_retry_limit,
  output logic        fill_start,
  input  logic        fill_busy,
  input  logic        fill_done,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic        bist_start_pulse,
  input  logic        evt_poison,
  input  logic        evt_abort,
  input  logic        evt_replay,
  input  logic        evt_protocol,
  input  logic        evt_poison_limit,
  input  logic [5:0]  stat_oldest_seq,
  input  logic        stat_fault_pending,
  input  logic [1:0]  stat_replay_state,
  output logic        ready
);

  localparam logic [35:0] CONFIG_RESET = {32'h0000_0000, 4'd3};

  // Fabric side
  logic [9:0]   access_index;
  logic         write_strobe;
  logic         read_enable;
  logic [31:0]  clear_color;
  logic [3:0]   retry_limit;
  logic         config_pending;
  logic         config_taken;
  logic         config_valid_seen;
  logic         fill_command;
  logic         clear_command;
  logic         clear_outstanding;
  logic         tag_valid;
  logic         fill_outstanding;
  logic [138:0] mirror;
  logic         mirror_loaded;
  logic         mirror_valid;
  logic         core_active_seen;
  logic         core_in_reset;
  logic         ready_seen;
  logic         bist_busy_seen;
  logic         bist_done_seen;
  logic         bist_fail_seen;

  // Core side
  logic         core_active;
  logic [35:0]  config_copy;
  logic         config_loaded;
  logic         config_valid;
  logic         tag_valid_seen;
  logic         fill_active;
  logic [138:0] snapshot;
  logic         snapshot_taken;
  logic         clear_counters;
  logic         ready_q;
  logic         decode_error;

  // AHB-Lite port and registers
  rmw_ahb_slave u_ahb_slave (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .core_in_reset (core_in_reset),
    .mirror_valid  (mirror_valid),
    .access_index  (access_index),
    .write_strobe  (write_strobe),
    .read_enable   (read_enable),
    .decode_error  (decode_error)
  );

  rmw_registers u_registers (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .access_index     (access_index),
    .write_strobe     (write_strobe),
    .read_enable      (read_enable),
    .hwdata           (hwdata),
    .hrdata           (hrdata),
    .clear_color      (clear_color),
    .retry_limit      (retry_limit),
    .config_pending   (config_pending),
    .config_taken     (config_taken),
    .config_missing   (~config_valid_seen),
    .fill_command     (fill_command),
    .clear_command    (clear_command),
    .clear_outstanding (clear_outstanding),
    .ready_seen       (ready_seen),
    .tag_valid        (tag_valid),
    .fill_outstanding (fill_outstanding),
    .core_in_reset    (core_in_reset),
    .bist_busy_seen   (bist_busy_seen),
    .bist_done_seen   (bist_done_seen),
    .bist_fail_seen   (bist_fail_seen),
    .mirror           (mirror),
    .mirror_loaded    (mirror_loaded),
    .decode_error     (decode_error),
    .mirror_valid     (mirror_valid)
  );

  // Core status into hclk. These synchronizers have no reset, so that
  // STATUS is exact in the first cycle after a fabric reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_active <= 1'b0;
    end else begin
      core_active <= 1'b1;
    end
  end

  rmw_sync u_core_active_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_active),
    .q     (core_active_seen)
  );

  assign core_in_reset = ~core_active_seen;

  rmw_sync u_ready_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (ready_q),
    .q     (ready_seen)
  );

  rmw_sync u_bist_busy_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (bist_busy),
    .q     (bist_busy_seen)
  );

  rmw_sync u_bist_done_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (bist_done),
    .q     (bist_done_seen)
  );

  rmw_sync u_bist_fail_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (bist_fail),
    .q     (bist_fail_seen)
  );

  // Configuration to the core
  rmw_handshake #(
    .WIDTH      (36),
    .RESET_DATA (CONFIG_RESET)
  ) u_config_handshake (
    .source_clk   (hclk),
    .source_rst_n (hresetn),
    .send         (config_pending),
    .source_data  ({clear_color, retry_limit}),
    .taken        (config_taken),
    .target_clk   (clk),
    .target_rst_n (rst_n),
    .scan_en      (scan_en),
    .target_data  (config_copy),
    .loaded       (config_loaded)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_valid <= 1'b0;
    end else if (config_loaded) begin
      config_valid <= 1'b1;
    end
  end

  rmw_sync u_config_valid_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (config_valid),
    .q     (config_valid_seen)
  );

  assign cfg_clear_color = config_copy[35:4];
  assign cfg_retry_limit = config_copy[3:0];

  // Counters and replay status to the fabric
  rmw_event_counters u_event_counters (
    .clk                (clk),
    .rst_n              (rst_n),
    .evt_poison         (evt_poison),
    .evt_abort          (evt_abort),
    .evt_replay         (evt_replay),
    .evt_protocol       (evt_protocol),
    .evt_poison_limit   (evt_poison_limit),
    .stat_oldest_seq    (stat_oldest_seq),
    .stat_fault_pending (stat_fault_pending),
    .stat_replay_state  (stat_replay_state),
    .taken              (snapshot_taken),
    .clear              (clear_counters),
    .snapshot           (snapshot)
  );

  // Counter clear to the core
  rmw_clear_control u_clear_control (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .clear_command     (clear_command),
    .clear_outstanding (clear_outstanding),
    .clk               (clk),
    .rst_n             (rst_n),
    .snapshot_taken    (snapshot_taken),
    .clear_counters    (clear_counters)
  );

  rmw_handshake #(
    .WIDTH      (139),
    .RESET_DATA ('0)
  ) u_mirror_handshake (
    .source_clk   (clk),
    .source_rst_n (rst_n),
    .send         (1'b1),
    .source_data  (snapshot),
    .taken        (snapshot_taken),
    .target_clk   (hclk),
    .target_rst_n (hresetn),
    .scan_en      (scan_en),
    .target_data  (mirror),
    .loaded       (mirror_loaded)
  );

  // Tag fill and TAG_VALID
  rmw_fill_control u_fill_control (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .fill_command     (fill_command),
    .bist_busy_seen   (bist_busy_seen),
    .tag_valid        (tag_valid),
    .fill_outstanding (fill_outstanding),
    .clk              (clk),
    .rst_n            (rst_n),
    .bist_busy        (bist_busy),
    .bist_start_pulse (bist_start_pulse),
    .fill_done        (fill_done),
    .fill_start       (fill_start),
    .fill_active      (fill_active)
  );

  rmw_sync #(
    .RESET_VALUE (1'b0)
  ) u_tag_valid_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tag_valid),
    .q     (tag_valid_seen)
  );

  // Ready for jobs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= config_valid & tag_valid_seen & ~bist_busy & ~bist_start_pulse & ~fill_active & ~fill_busy;
    end
  end

  assign ready = ready_q;

endmodule
