module dmig_top (
  input  logic         clk,
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         prst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [9:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [9:0]   scan_out,

  input  logic         hreq0_valid,
  output logic         hreq0_ready,
  input  logic [79:0]  hreq0_hdr,
  output logic         hcpl0_valid,
  input  logic         hcpl0_ready,
  output logic [19:0]  hcpl0_hdr,
  output logic         freq0_valid,
  input  logic         freq0_ready,
  output logic [79:0]  freq0_hdr,
  input  logic         fcpl0_valid,
  output logic         fcpl0_ready,
  input  logic [19:0]  fcpl0_hdr,

  input  logic         hreq1_valid,
  output logic         hreq1_ready,
  input  logic [79:0]  hreq1_hdr,
  output logic         hcpl1_valid,
  input  logic         hcpl1_ready,
  output logic [19:0]  hcpl1_hdr,
  output logic         freq1_valid,
  input  logic         freq1_ready,
  output logic [79:0]  freq1_hdr,
  input  logic         fcpl1_valid,
  output logic         fcpl1_ready,
  input  logic [19:0]  fcpl1_hdr,

  input  logic         hreq2_valid,
  output logic         hreq2_ready,
  input  logic [79:0]  hreq2_hdr,
  output logic         hcpl2_valid,
  input  logic         hcpl2_ready,
  output logic [19:0]  hcpl2_hdr,
  output logic         freq2_valid,
  input  logic         freq2_ready,
  output logic [79:0]  freq2_hdr,
  input  logic         fcpl2_valid,
  output logic         fcpl2_ready,
  input  logic [19:0]  fcpl2_hdr,

  input  logic         hreq3_valid,
  output logic         hreq3_ready,
  input  logic [79:0]  hreq3_hdr,
  output logic         hcpl3_valid,
  input  logic         hcpl3_ready,
  output logic [19:0]  hcpl3_hdr,
  output logic         freq3_valid,
  input  logic         freq3_ready,
  output logic [79:0]  freq3_hdr,
  input  logic         fcpl3_valid,
  output logic         fcpl3_ready,
  input  logic [19:0]  fcpl3_hdr,

  output logic         cp_rd_valid,
  input  logic         cp_rd_ready,
  output logic [29:0]  cp_rd_addr,
  input  logic         cp_rdata_valid,
  input  logic [127:0] cp_rdata,
  output logic         cp_wr_valid,
  input  logic         cp_wr_ready,
  output logic [29:0]  cp_wr_addr,
  output logic [127:0] cp_wr_data,
  input  logic         cp_wack_valid,

  output logic         tbl_rd_valid,
  input  logic         tbl_rd_ready,
  output logic [29:0]  tbl_rd_addr,
  input  logic         tbl_rdata_valid,
  input  logic [127:0] tbl_rdata,
  output logic         tbl_wr_valid,
  input  logic         tbl_wr_ready,
  output logic [29:0]  tbl_wr_addr,
  output logic [127:0] tbl_wr_data,
  output logic [3:0]   tbl_wr_strb,
  input  logic         tbl_wack_valid,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq
);

  // reset synchronizers
  logic core_rst_sync_n;
  logic apb_rst_sync_n;

  dmig_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_sync_n)
  );

  dmig_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .async_rst_n (prst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (apb_rst_sync_n)
  );

  // core reset tree. Every partition and top unit gets its own copy from the second
  // stage, so all of them leave reset on the same edge.
  logic       core_rst_stage_n;
  logic [3:0] port_rst_n;
  logic [3:0] freq_rst_n;
  logic [3:0] fcpl_rst_n;
  logic       sequencer_rst_n;
  logic       copy_rst_n;
  logic       broadcast_rst_n;
  logic       link_rst_n;
  logic       l2_rst_n;
  logic       apb_core_rst_n;
  logic       apb_rst_stage_n;

  always_ff @(posedge clk) begin
    core_rst_stage_n <= core_rst_sync_n;
  end

  always_ff @(posedge clk) begin
    port_rst_n <= {4{core_rst_stage_n}};
    freq_rst_n <= {4{core_rst_stage_n}};
    fcpl_rst_n <= {4{core_rst_stage_n}};
    sequencer_rst_n <= core_rst_stage_n;
    copy_rst_n <= core_rst_stage_n;
    broadcast_rst_n <= core_rst_stage_n;
    link_rst_n <= core_rst_stage_n;
    l2_rst_n <= core_rst_stage_n;
    apb_core_rst_n <= core_rst_stage_n;
  end

  always_ff @(posedge pclk) begin
    apb_rst_stage_n <= apb_rst_sync_n;
  end

  // scan chains are stitched after placement
  assign scan_out = 10'd0;

  // verilator lint_off UNUSEDSIGNAL
  logic [1:0]  port_scan_out [4];
  // verilator lint_on UNUSEDSIGNAL

  // partition links
  logic [3:0]  port_freq_valid;
  logic [79:0] port_freq_hdr [4];
  logic [3:0]  port_freq_credit;
  logic [3:0]  port_fcpl_valid;
  logic [19:0] port_fcpl_hdr [4];
  logic [3:0]  port_fcpl_credit;
  logic [3:0]  port_miss_valid;
  logic [95:0] port_miss_hpn;
  logic [3:0]  port_fill_valid;
  logic [3:0]  port_fill_mapped;
  logic [95:0] port_fill_hpn;
  logic [87:0] port_fill_dpn;
  logic [3:0]  port_fence_valid;
  logic [3:0]  port_fence_en;
  logic [3:0]  port_fence_slot;
  logic [95:0] port_fence_hpn;
  logic [3:0]  port_commit_valid;
  logic [3:0]  port_commit_en;
  logic [3:0]  port_commit_slot;
  logic [87:0] port_commit_dpn;
  logic [3:0]  port_host_enable;
  logic [3:0]  port_drained;
  logic [7:0]  port_drained_epoch;
  logic [3:0]  port_commit_done;
  logic [3:0]  port_sweep_done;
  logic [3:0]  port_ev_corrected;
  logic [3:0]  port_ev_uncorrectable;
  logic [3:0]  port_ev_miss;

  // top unit links
  logic         cmd_valid;
  logic         cmd_ready;
  logic [21:0]  cmd_src;
  logic [21:0]  cmd_dst;
  logic [3:0]   cmd_mask;
  logic [95:0]  cmd_hpn;
  logic         move_done;
  logic         seq_busy;
  logic         host_enable;
  logic [21:0]  table_base;
  logic         fence_valid;
  logic [3:0]   fence_en;
  logic         fence_slot;
  logic [95:0]  fence_hpn;
  logic         commit_valid;
  logic [3:0]   commit_en;
  logic         commit_slot;
  logic [21:0]  commit_dpn;
  logic [3:0]   drained;
  logic [7:0]   drained_epoch;
  logic [3:0]   commit_done;
  logic         read_start;
  logic         read_buffer;
  logic [21:0]  read_dpn;
  logic         read_done;
  logic         write_start;
  logic         write_buffer;
  logic [21:0]  write_dpn;
  logic         write_done;
  logic         twr_valid;
  logic         twr_ready;
  logic [25:0]  twr_key;
  logic [21:0]  twr_dpn;
  logic         twr_done;
  logic         upd_valid;
  logic [25:0]  upd_key;
  logic [21:0]  upd_dpn;
  logic [3:0]   l2_miss_valid;
  logic [95:0]  l2_miss_hpn;
  logic [3:0]   l2_fill_valid;
  logic [3:0]   l2_fill_mapped;
  logic [95:0]  l2_fill_hpn;
  logic [87:0]  l2_fill_dpn;
  logic         l2_sweep_done;
  logic         ev_parity;
  logic [3:0]   ev_corrected;
  logic [3:0]   ev_uncorrectable;
  logic [3:0]   ev_miss;
  logic         sweep_done;

  // partition 0
  dmig_port u_port0 (
    .clk              (clk),
    .rst_n            (port_rst_n[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (2'b00),
    .scan_out         (port_scan_out[0]),
    .host_enable      (port_host_enable[0]),
    .hreq_valid       (hreq0_valid),
    .hreq_ready       (hreq0_ready),
    .hreq_hdr         (hreq0_hdr),
    .hcpl_valid       (hcpl0_valid),
    .hcpl_ready       (hcpl0_ready),
    .hcpl_hdr         (hcpl0_hdr),
    .freq_valid       (port_freq_valid[0]),
    .freq_hdr         (port_freq_hdr[0]),
    .freq_credit      (port_freq_credit[0]),
    .fcpl_valid       (port_fcpl_valid[0]),
    .fcpl_hdr         (port_fcpl_hdr[0]),
    .fcpl_credit      (port_fcpl_credit[0]),
    .miss_valid       (port_miss_valid[0]),
    .miss_hpn         (port_miss_hpn[23:0]),
    .fill_valid       (port_fill_valid[0]),
    .fill_hpn         (port_fill_hpn[23:0]),
    .fill_dpn         (port_fill_dpn[21:0]),
    .fill_mapped      (port_fill_mapped[0]),
    .fence_valid      (port_fence_valid[0]),
    .fence_en         (port_fence_en[0]),
    .fence_slot       (port_fence_slot[0]),
    .fence_hpn        (port_fence_hpn[23:0]),
    .commit_valid     (port_commit_valid[0]),
    .commit_en        (port_commit_en[0]),
    .commit_slot      (port_commit_slot[0]),
    .commit_dpn       (port_commit_dpn[21:0]),
    .commit_done      (port_commit_done[0]),
    .drained          (port_drained[0]),
    .drained_epoch    (port_drained_epoch[1:0]),
    .sweep_done       (port_sweep_done[0]),
    .ev_corrected     (port_ev_corrected[0]),
    .ev_uncorrectable (port_ev_uncorrectable[0]),
    .ev_miss          (port_ev_miss[0])
  );

  dmig_freq_stage u_freq_stage0 (
    .clk         (clk),
    .rst_n       (freq_rst_n[0]),
    .scan_en     (scan_en),
    .port_valid  (port_freq_valid[0]),
    .port_hdr    (port_freq_hdr[0]),
    .port_credit (port_freq_credit[0]),
    .freq_valid  (freq0_valid),
    .freq_ready  (freq0_ready),
    .freq_hdr    (freq0_hdr)
  );

  dmig_fcpl_stage u_fcpl_stage0 (
    .clk         (clk),
    .rst_n       (fcpl_rst_n[0]),
    .scan_en     (scan_en),
    .host_enable (port_host_enable[0]),
    .fcpl_valid  (fcpl0_valid),
    .fcpl_ready  (fcpl0_ready),
    .fcpl_hdr    (fcpl0_hdr),
    .port_valid  (port_fcpl_valid[0]),
    .port_hdr    (port_fcpl_hdr[0]),
    .port_credit (port_fcpl_credit[0])
  );

  // partition 1
  dmig_port u_port1 (
    .clk              (clk),
    .rst_n            (port_rst_n[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (2'b00),
    .scan_out         (port_scan_out[1]),
    .host_enable      (port_host_enable[1]),
    .hreq_valid       (hreq1_valid),
    .hreq_ready       (hreq1_ready),
    .hreq_hdr         (hreq1_hdr),
    .hcpl_valid       (hcpl1_valid),
    .hcpl_ready       (hcpl1_ready),
    .hcpl_hdr         (hcpl1_hdr),
    .freq_valid       (port_freq_valid[1]),
    .freq_hdr         (port_freq_hdr[1]),
    .freq_credit      (port_freq_credit[1]),
    .fcpl_valid       (port_fcpl_valid[1]),
    .fcpl_hdr         (port_fcpl_hdr[1]),
    .fcpl_credit      (port_fcpl_credit[1]),
    .miss_valid       (port_miss_valid[1]),
    .miss_hpn         (port_miss_hpn[47:24]),
    .fill_valid       (port_fill_valid[1]),
    .fill_hpn         (port_fill_hpn[47:24]),
    .fill_dpn         (port_fill_dpn[43:22]),
    .fill_mapped      (port_fill_mapped[1]),
    .fence_valid      (port_fence_valid[1]),
    .fence_en         (port_fence_en[1]),
    .fence_slot       (port_fence_slot[1]),
    .fence_hpn        (port_fence_hpn[47:24]),
    .commit_valid     (port_commit_valid[1]),
    .commit_en        (port_commit_en[1]),
    .commit_slot      (port_commit_slot[1]),
    .commit_dpn       (port_commit_dpn[43:22]),
    .commit_done      (port_commit_done[1]),
    .drained          (port_drained[1]),
    .drained_epoch    (port_drained_epoch[3:2]),
    .sweep_done       (port_sweep_done[1]),
    .ev_corrected     (port_ev_corrected[1]),
    .ev_uncorrectable (port_ev_uncorrectable[1]),
    .ev_miss          (port_ev_miss[1])
  );

  dmig_freq_stage u_freq_stage1 (
    .clk         (clk),
    .rst_n       (freq_rst_n[1]),
    .scan_en     (scan_en),
    .port_valid  (port_freq_valid[1]),
    .port_hdr    (port_freq_hdr[1]),
    .port_credit (port_freq_credit[1]),
    .freq_valid  (freq1_valid),
    .freq_ready  (freq1_ready),
    .freq_hdr    (freq1_hdr)
  );

  dmig_fcpl_stage u_fcpl_stage1 (
    .clk         (clk),
    .rst_n       (fcpl_rst_n[1]),
    .scan_en     (scan_en),
    .host_enable (port_host_enable[1]),
    .fcpl_valid  (fcpl1_valid),
    .fcpl_ready  (fcpl1_ready),
    .fcpl_hdr    (fcpl1_hdr),
    .port_valid  (port_fcpl_valid[1]),
    .port_hdr    (port_fcpl_hdr[1]),
    .port_credit (port_fcpl_credit[1])
  );

  // partition 2
  dmig_port u_port2 (
    .clk              (clk),
    .rst_n            (port_rst_n[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (2'b00),
    .scan_out         (port_scan_out[2]),
    .host_enable      (port_host_enable[2]),
    .hreq_valid       (hreq2_valid),
    .hreq_ready       (hreq2_ready),
    .hreq_hdr         (hreq2_hdr),
    .hcpl_valid       (hcpl2_valid),
    .hcpl_ready       (hcpl2_ready),
    .hcpl_hdr         (hcpl2_hdr),
    .freq_valid       (port_freq_valid[2]),
    .freq_hdr         (port_freq_hdr[2]),
    .freq_credit      (port_freq_credit[2]),
    .fcpl_valid       (port_fcpl_valid[2]),
    .fcpl_hdr         (port_fcpl_hdr[2]),
    .fcpl_credit      (port_fcpl_credit[2]),
    .miss_valid       (port_miss_valid[2]),
    .miss_hpn         (port_miss_hpn[71:48]),
    .fill_valid       (port_fill_valid[2]),
    .fill_hpn         (port_fill_hpn[71:48]),
    .fill_dpn         (port_fill_dpn[65:44]),
    .fill_mapped      (port_fill_mapped[2]),
    .fence_valid      (port_fence_valid[2]),
    .fence_en         (port_fence_en[2]),
    .fence_slot       (port_fence_slot[2]),
    .fence_hpn        (port_fence_hpn[71:48]),
    .commit_valid     (port_commit_valid[2]),
    .commit_en        (port_commit_en[2]),
    .commit_slot      (port_commit_slot[2]),
    .commit_dpn       (port_commit_dpn[65:44]),
    .commit_done      (port_commit_done[2]),
    .drained          (port_drained[2]),
    .drained_epoch    (port_drained_epoch[5:4]),
    .sweep_done       (port_sweep_done[2]),
    .ev_corrected     (port_ev_corrected[2]),
    .ev_uncorrectable (port_ev_uncorrectable[2]),
    .ev_miss          (port_ev_miss[2])
  );

  dmig_freq_stage u_freq_stage2 (
    .clk         (clk),
    .rst_n       (freq_rst_n[2]),
    .scan_en     (scan_en),
    .port_valid  (port_freq_valid[2]),
    .port_hdr    (port_freq_hdr[2]),
    .port_credit (port_freq_credit[2]),
    .freq_valid  (freq2_valid),
    .freq_ready  (freq2_ready),
    .freq_hdr    (freq2_hdr)
  );

  dmig_fcpl_stage u_fcpl_stage2 (
    .clk         (clk),
    .rst_n       (fcpl_rst_n[2]),
    .scan_en     (scan_en),
    .host_enable (port_host_enable[2]),
    .fcpl_valid  (fcpl2_valid),
    .fcpl_ready  (fcpl2_ready),
    .fcpl_hdr    (fcpl2_hdr),
    .port_valid  (port_fcpl_valid[2]),
    .port_hdr    (port_fcpl_hdr[2]),
    .port_credit (port_fcpl_credit[2])
  );

  // partition 3
  dmig_port u_port3 (
    .clk              (clk),
    .rst_n            (port_rst_n[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (2'b00),
    .scan_out         (port_scan_out[3]),
    .host_enable      (port_host_enable[3]),
    .hreq_valid       (hreq3_valid),
    .hreq_ready       (hreq3_ready),
    .hreq_hdr         (hreq3_hdr),
    .hcpl_valid       (hcpl3_valid),
    .hcpl_ready       (hcpl3_ready),
    .hcpl_hdr         (hcpl3_hdr),
    .freq_valid       (port_freq_valid[3]),
    .freq_hdr         (port_freq_hdr[3]),
    .freq_credit      (port_freq_credit[3]),
    .fcpl_valid       (port_fcpl_valid[3]),
    .fcpl_hdr         (port_fcpl_hdr[3]),
    .fcpl_credit      (port_fcpl_credit[3]),
    .miss_valid       (port_miss_valid[3]),
    .miss_hpn         (port_miss_hpn[95:72]),
    .fill_valid       (port_fill_valid[3]),
    .fill_hpn         (port_fill_hpn[95:72]),
    .fill_dpn         (port_fill_dpn[87:66]),
    .fill_mapped      (port_fill_mapped[3]),
    .fence_valid      (port_fence_valid[3]),
    .fence_en         (port_fence_en[3]),
    .fence_slot       (port_fence_slot[3]),
    .fence_hpn        (port_fence_hpn[95:72]),
    .commit_valid     (port_commit_valid[3]),
    .commit_en        (port_commit_en[3]),
    .commit_slot      (port_commit_slot[3]),
    .commit_dpn       (port_commit_dpn[87:66]),
    .commit_done      (port_commit_done[3]),
    .drained          (port_drained[3]),
    .drained_epoch    (port_drained_epoch[7:6]),
    .sweep_done       (port_sweep_done[3]),
    .ev_corrected     (port_ev_corrected[3]),
    .ev_uncorrectable (port_ev_uncorrectable[3]),
    .ev_miss          (port_ev_miss[3])
  );

  dmig_freq_stage u_freq_stage3 (
    .clk         (clk),
    .rst_n       (freq_rst_n[3]),
    .scan_en     (scan_en),
    .port_valid  (port_freq_valid[3]),
    .port_hdr    (port_freq_hdr[3]),
    .port_credit (port_freq_credit[3]),
    .freq_valid  (freq3_valid),
    .freq_ready  (freq3_ready),
    .freq_hdr    (freq3_hdr)
  );

  dmig_fcpl_stage u_fcpl_stage3 (
    .clk         (clk),
    .rst_n       (fcpl_rst_n[3]),
    .scan_en     (scan_en),
    .host_enable (port_host_enable[3]),
    .fcpl_valid  (fcpl3_valid),
    .fcpl_ready  (fcpl3_ready),
    .fcpl_hdr    (fcpl3_hdr),
    .port_valid  (port_fcpl_valid[3]),
    .port_hdr    (port_fcpl_hdr[3]),
    .port_credit (port_fcpl_credit[3])
  );

  // migration sequencer
  dmig_sequencer u_sequencer (
    .clk           (clk),
    .rst_n         (sequencer_rst_n),
    .scan_en       (scan_en),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_src       (cmd_src),
    .cmd_dst       (cmd_dst),
    .cmd_mask      (cmd_mask),
    .cmd_hpn       (cmd_hpn),
    .move_done     (move_done),
    .seq_busy      (seq_busy),
    .fence_valid   (fence_valid),
    .fence_en      (fence_en),
    .fence_slot    (fence_slot),
    .fence_hpn     (fence_hpn),
    .commit_valid  (commit_valid),
    .commit_en     (commit_en),
    .commit_slot   (commit_slot),
    .commit_dpn    (commit_dpn),
    .drained       (drained),
    .drained_epoch (drained_epoch),
    .commit_done   (commit_done),
    .read_start    (read_start),
    .read_buffer   (read_buffer),
    .read_dpn      (read_dpn),
    .read_done     (read_done),
    .write_start   (write_start),
    .write_buffer  (write_buffer),
    .write_dpn     (write_dpn),
    .write_done    (write_done),
    .twr_valid     (twr_valid),
    .twr_ready     (twr_ready),
    .twr_key       (twr_key),
    .twr_dpn       (twr_dpn),
    .twr_done      (twr_done),
    .upd_valid     (upd_valid),
    .upd_key       (upd_key),
    .upd_dpn       (upd_dpn)
  );

  // fence and commit broadcast
  dmig_broadcast u_broadcast (
    .clk                (clk),
    .rst_n              (broadcast_rst_n),
    .fence_valid        (fence_valid),
    .fence_en           (fence_en),
    .fence_slot         (fence_slot),
    .fence_hpn          (fence_hpn),
    .commit_valid       (commit_valid),
    .commit_en          (commit_en),
    .commit_slot        (commit_slot),
    .commit_dpn         (commit_dpn),
    .host_enable        (host_enable),
    .port_fence_valid   (port_fence_valid),
    .port_fence_en      (port_fence_en),
    .port_fence_slot    (port_fence_slot),
    .port_fence_hpn     (port_fence_hpn),
    .port_commit_valid  (port_commit_valid),
    .port_commit_en     (port_commit_en),
    .port_commit_slot   (port_commit_slot),
    .port_commit_dpn    (port_commit_dpn),
    .port_host_enable   (port_host_enable),
    .port_drained       (port_drained),
    .port_drained_epoch (port_drained_epoch),
    .port_commit_done   (port_commit_done),
    .drained            (drained),
    .drained_epoch      (drained_epoch),
    .commit_done        (commit_done)
  );

  // copy engine
  dmig_copy_engine u_copy_engine (
    .clk            (clk),
    .rst_n          (copy_rst_n),
    .scan_en        (scan_en),
    .read_start     (read_start),
    .read_buffer    (read_buffer),
    .read_dpn       (read_dpn),
    .read_done      (read_done),
    .write_start    (write_start),
    .write_buffer   (write_buffer),
    .write_dpn      (write_dpn),
    .write_done     (write_done),
    .cp_rd_valid    (cp_rd_valid),
    .cp_rd_ready    (cp_rd_ready),
    .cp_rd_addr     (cp_rd_addr),
    .cp_rdata_valid (cp_rdata_valid),
    .cp_rdata       (cp_rdata),
    .cp_wr_valid    (cp_wr_valid),
    .cp_wr_ready    (cp_wr_ready),
    .cp_wr_addr     (cp_wr_addr),
    .cp_wr_data     (cp_wr_data),
    .cp_wack_valid  (cp_wack_valid)
  );

  // miss, fill and event links
  dmig_port_link u_port_link (
    .clk                   (clk),
    .rst_n                 (link_rst_n),
    .port_miss_valid       (port_miss_valid),
    .port_miss_hpn         (port_miss_hpn),
    .l2_miss_valid         (l2_miss_valid),
    .l2_miss_hpn           (l2_miss_hpn),
    .l2_fill_valid         (l2_fill_valid),
    .l2_fill_mapped        (l2_fill_mapped),
    .l2_fill_hpn           (l2_fill_hpn),
    .l2_fill_dpn           (l2_fill_dpn),
    .port_fill_valid       (port_fill_valid),
    .port_fill_mapped      (port_fill_mapped),
    .port_fill_hpn         (port_fill_hpn),
    .port_fill_dpn         (port_fill_dpn),
    .port_ev_corrected     (port_ev_corrected),
    .port_ev_uncorrectable (port_ev_uncorrectable),
    .port_ev_miss          (port_ev_miss),
    .port_sweep_done       (port_sweep_done),
    .l2_sweep_done         (l2_sweep_done),
    .ev_corrected          (ev_corrected),
    .ev_uncorrectable      (ev_uncorrectable),
    .ev_miss               (ev_miss),
    .sweep_done            (sweep_done)
  );

  // second-level remap cache and table unit
  dmig_l2_cache u_l2_cache (
    .clk             (clk),
    .rst_n           (l2_rst_n),
    .scan_en         (scan_en),
    .table_base      (table_base),
    .miss_valid      (l2_miss_valid),
    .miss_hpn        (l2_miss_hpn),
    .fill_valid      (l2_fill_valid),
    .fill_mapped     (l2_fill_mapped),
    .fill_hpn        (l2_fill_hpn),
    .fill_dpn        (l2_fill_dpn),
    .twr_valid       (twr_valid),
    .twr_ready       (twr_ready),
    .twr_key         (twr_key),
    .twr_dpn         (twr_dpn),
    .twr_done        (twr_done),
    .upd_valid       (upd_valid),
    .upd_key         (upd_key),
    .upd_dpn         (upd_dpn),
    .tbl_rd_valid    (tbl_rd_valid),
    .tbl_rd_ready    (tbl_rd_ready),
    .tbl_rd_addr     (tbl_rd_addr),
    .tbl_rdata_valid (tbl_rdata_valid),
    .tbl_rdata       (tbl_rdata),
    .tbl_wr_valid    (tbl_wr_valid),
    .tbl_wr_ready    (tbl_wr_ready),
    .tbl_wr_addr     (tbl_wr_addr),
    .tbl_wr_data     (tbl_wr_data),
    .tbl_wr_strb     (tbl_wr_strb),
    .tbl_wack_valid  (tbl_wack_valid),
    .sweep_done      (l2_sweep_done),
    .ev_parity       (ev_parity)
  );

  // register file and command queue
  dmig_apb_regs u_apb_regs (
    .clk              (clk),
    .pclk             (pclk),
    .core_rst_n       (apb_core_rst_n),
    .apb_rst_n        (apb_rst_stage_n),
    .scan_en          (scan_en),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .apb_irq          (apb_irq),
    .cmd_valid        (cmd_valid),
    .cmd_src          (cmd_src),
    .cmd_dst          (cmd_dst),
    .cmd_mask         (cmd_mask),
    .cmd_hpn          (cmd_hpn),
    .cmd_ready        (cmd_ready),
    .move_done        (move_done),
    .seq_busy         (seq_busy),
    .sweep_done       (sweep_done),
    .ev_corrected     (ev_corrected),
    .ev_uncorrectable (ev_uncorrectable),
    .ev_miss          (ev_miss),
    .ev_parity        (ev_parity),
    .host_enable      (host_enable),
    .table_base       (table_base)
  );

endmodule
