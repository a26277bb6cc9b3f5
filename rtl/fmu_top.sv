// Fail-bitmap sort-merge unit, top level
module fmu_top
  import fmu_pkg::*;
(
  input  logic        fail0_valid,
  output logic        fail0_ready,
  input  logic [31:0] fail0_data,
  input  logic        fail0_last,
  input  logic        fail0_colmajor,

  input  logic        fail1_valid,
  output logic        fail1_ready,
  input  logic [31:0] fail1_data,
  input  logic        fail1_last,
  input  logic        fail1_colmajor,

  input  logic        fail2_valid,
  output logic        fail2_ready,
  input  logic [31:0] fail2_data,
  input  logic        fail2_last,
  input  logic        fail2_colmajor,

  input  logic        fail3_valid,
  output logic        fail3_ready,
  input  logic [31:0] fail3_data,
  input  logic        fail3_last,
  input  logic        fail3_colmajor,

  output logic        ll_valid,
  input  logic        ll_ready,
  output logic [63:0] ll_data,
  output logic [1:0]  ll_keep,
  output logic [1:0]  ll_end,
  output logic [31:0] ll_count,
  output logic [1:0]  ll_repair,
  output logic [1:0]  ll_partial,
  output logic [1:0]  ll_pass_end,
  output logic [1:0]  ll_colmajor,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] scan_out,
  input  logic        mbist_mode,
  output logic        mbist_done,
  output logic        mbist_fail
);

  logic        rst_n;

  // Spill link
  logic        sp_req_valid [4];
  logic        sp_req_ready [4];
  logic        sp_req_write [4];
  logic [SLOT_BITS-1:0] sp_req_slot [4];
  logic [1:0]  sp_req_head [4];
  logic [63:0] sp_req_data [4];
  logic        sp_rsp_valid [4];
  logic [1:0]  sp_rsp_head [4];
  logic [63:0] sp_rsp_data [4];
  logic        sp_rsp_grant [4];
  logic [SLOT_BITS-1:0] sp_rsp_slot [4];
  logic        sp_rsp_noslot [4];

  // Merged streams
  logic        ms_valid [4];
  logic        ms_ready [4];
  logic [31:0] ms_data [4];
  logic        ms_last [4];
  logic        ms_empty [4];
  logic        ms_partial [4];
  logic        ms_pass_end [4];
  logic        ms_colmajor [4];

  // Partition status
  logic [1:0]  part_bist_fail [4];
  logic [15:0] drop_count [4];
  logic [63:0] drop_counts;
  logic [7:0]  thresh_row;
  logic [7:0]  thresh_col;

  // Spill engines and banks
  logic        spill_clk;
  logic        spill_clock_enable;
  logic        spill_port_clk [2];
  logic        link_write_request [4];
  logic        link_write_bank [4];
  logic [8:0]  link_write_addr [4];
  logic [63:0] link_write_data [4];
  logic        link_write_grant [4];
  logic        link_read_request [4];
  logic        link_read_bank [4];
  logic [8:0]  link_read_addr [4];
  logic [1:0]  link_read_head [4];
  logic        link_read_grant [4];
  logic        link_busy [4];
  logic        token_spent [4];
  logic [SLOT_BITS-1:0] candidate_slot [4];
  logic        candidate_written [4];
  logic        token_grant [4];
  logic [SLOT_BITS-1:0] token_slot;
  logic        token_noslot [4];
  logic        alloc_busy;
  logic        bank_write_grant [2][4];
  logic        bank_read_grant [2][4];
  logic        bank_read [2];
  logic        bank_write [2];
  logic [8:0]  bank_addr [2];
  logic [63:0] bank_wdata [2];
  logic [63:0] bank_rdata [2];
  logic        bank_access_read [2];
  logic        bank_access_write [2];
  logic [8:0]  bank_access_addr [2];
  logic [1:0]  bank_part [2];
  logic        bank_response_valid [2];
  logic [1:0]  bank_response_part [2];
  logic [1:0]  bank_response_head [2];
  logic        bank_busy [2];

  // Line-list path
  logic        ll_clk;
  logic        ll_clock_enable;
  logic        llbuf_port_clk [2];
  logic        entry_valid [4];
  logic [31:0] entry_data [4];
  logic        entry_pop [4];
  logic [2:0]  window_attributes [4];
  logic        window_pop [4];
  logic [9:0]  queue_count [4];
  logic        builder_busy [4];
  logic        llbuf_a_write [2];
  logic [8:0]  llbuf_a_addr [2];
  logic [31:0] llbuf_a_wdata [2];
  logic [31:0] llbuf_a_rdata [2];
  logic        llbuf_b_read [2];
  logic [8:0]  llbuf_b_addr [2];
  logic [31:0] llbuf_b_rdata [2];
  logic        buffer_busy [2];
  logic [2:0]  skid_count [2];
  logic        lane_valid [2];
  logic        lane_pop [2];
  logic [31:0] lane_data [2];
  logic        lane_end [2];
  logic [15:0] lane_count [2];
  logic        lane_repair [2];
  logic        lane_partial [2];
  logic        lane_pass_end [2];
  logic        lane_colmajor [2];

  // MBIST
  logic        mbist_clk;
  logic        mbist_start;
  logic        mbist_awake;
  logic        ctrl_valid;
  logic        ctrl_port;
  logic        ctrl_write;
  logic [8:0]  ctrl_addr;
  logic        ctrl_data;
  logic        ctrl_done;
  logic        session_done;
  logic        mbist_running;
  logic        mbist_held;
  logic        bist_valid;
  logic        bist_port;
  logic        bist_write;
  logic [8:0]  bist_addr;
  logic        bist_data;
  logic [1:0]  part_fail [4];
  logic [11:0] mbist_fails;
  logic        spill_bist_men [2];
  logic        spill_bist_wen [2];
  logic        spill_bist_ren [2];
  logic [8:0]  spill_bist_addr [2];
  logic [63:0] spill_bist_din [2];
  logic        spill_bist_fail [2];
  logic        llbuf_bist_a_men [2];
  logic        llbuf_bist_a_wen [2];
  logic        llbuf_bist_a_ren [2];
  logic [8:0]  llbuf_bist_a_addr [2];
  logic [31:0] llbuf_bist_a_din [2];
  logic        llbuf_bist_b_men [2];
  logic        llbuf_bist_b_wen [2];
  logic        llbuf_bist_b_ren [2];
  logic [8:0]  llbuf_bist_b_addr [2];
  logic [31:0] llbuf_bist_b_din [2];
  logic        llbuf_bist_fail [2];

  // Port B of the 1-port collars has nothing to drive
  /* verilator lint_off UNUSEDSIGNAL */
  logic        spill_unused_b_men [2];
  logic        spill_unused_b_wen [2];
  logic        spill_unused_b_ren [2];
  logic [8:0]  spill_unused_b_addr [2];
  logic [63:0] spill_unused_b_din [2];
  /* verilator lint_on UNUSEDSIGNAL */

  // Core reset of the top
  fmu_reset_sync u_reset_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (rst_n)
  );

  // Partitions
  fmu_part u_part0 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .part_id       (2'd0),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .mbist_mode    (mbist_mode),
    .in_valid      (fail0_valid),
    .in_ready      (fail0_ready),
    .in_data       (fail0_data),
    .in_last       (fail0_last),
    .in_colmajor   (fail0_colmajor),
    .sp_req_valid  (sp_req_valid[0]),
    .sp_req_ready  (sp_req_ready[0]),
    .sp_req_write  (sp_req_write[0]),
    .sp_req_slot   (sp_req_slot[0]),
    .sp_req_head   (sp_req_head[0]),
    .sp_req_data   (sp_req_data[0]),
    .sp_rsp_valid  (sp_rsp_valid[0]),
    .sp_rsp_head   (sp_rsp_head[0]),
    .sp_rsp_data   (sp_rsp_data[0]),
    .sp_rsp_grant  (sp_rsp_grant[0]),
    .sp_rsp_slot   (sp_rsp_slot[0]),
    .sp_rsp_noslot (sp_rsp_noslot[0]),
    .ms_valid      (ms_valid[0]),
    .ms_ready      (ms_ready[0]),
    .ms_data       (ms_data[0]),
    .ms_last       (ms_last[0]),
    .ms_empty      (ms_empty[0]),
    .ms_partial    (ms_partial[0]),
    .ms_pass_end   (ms_pass_end[0]),
    .ms_colmajor   (ms_colmajor[0]),
    .bist_valid    (bist_valid),
    .bist_port     (bist_port),
    .bist_write    (bist_write),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_fail     (part_bist_fail[0]),
    .drop_count    (drop_count[0])
  );

  fmu_part u_part1 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .part_id       (2'd1),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .mbist_mode    (mbist_mode),
    .in_valid      (fail1_valid),
    .in_ready      (fail1_ready),
    .in_data       (fail1_data),
    .in_last       (fail1_last),
    .in_colmajor   (fail1_colmajor),
    .sp_req_valid  (sp_req_valid[1]),
    .sp_req_ready  (sp_req_ready[1]),
    .sp_req_write  (sp_req_write[1]),
    .sp_req_slot   (sp_req_slot[1]),
    .sp_req_head   (sp_req_head[1]),
    .sp_req_data   (sp_req_data[1]),
    .sp_rsp_valid  (sp_rsp_valid[1]),
    .sp_rsp_head   (sp_rsp_head[1]),
    .sp_rsp_data   (sp_rsp_data[1]),
    .sp_rsp_grant  (sp_rsp_grant[1]),
    .sp_rsp_slot   (sp_rsp_slot[1]),
    .sp_rsp_noslot (sp_rsp_noslot[1]),
    .ms_valid      (ms_valid[1]),
    .ms_ready      (ms_ready[1]),
    .ms_data       (ms_data[1]),
    .ms_last       (ms_last[1]),
    .ms_empty      (ms_empty[1]),
    .ms_partial    (ms_partial[1]),
    .ms_pass_end   (ms_pass_end[1]),
    .ms_colmajor   (ms_colmajor[1]),
    .bist_valid    (bist_valid),
    .bist_port     (bist_port),
    .bist_write    (bist_write),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_fail     (part_bist_fail[1]),
    .drop_count    (drop_count[1])
  );

  fmu_part u_part2 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .part_id       (2'd2),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .mbist_mode    (mbist_mode),
    .in_valid      (fail2_valid),
    .in_ready      (fail2_ready),
    .in_data       (fail2_data),
    .in_last       (fail2_last),
    .in_colmajor   (fail2_colmajor),
    .sp_req_valid  (sp_req_valid[2]),
    .sp_req_ready  (sp_req_ready[2]),
    .sp_req_write  (sp_req_write[2]),
    .sp_req_slot   (sp_req_slot[2]),
    .sp_req_head   (sp_req_head[2]),
    .sp_req_data   (sp_req_data[2]),
    .sp_rsp_valid  (sp_rsp_valid[2]),
    .sp_rsp_head   (sp_rsp_head[2]),
    .sp_rsp_data   (sp_rsp_data[2]),
    .sp_rsp_grant  (sp_rsp_grant[2]),
    .sp_rsp_slot   (sp_rsp_slot[2]),
    .sp_rsp_noslot (sp_rsp_noslot[2]),
    .ms_valid      (ms_valid[2]),
    .ms_ready      (ms_ready[2]),
    .ms_data       (ms_data[2]),
    .ms_last       (ms_last[2]),
    .ms_empty      (ms_empty[2]),
    .ms_partial    (ms_partial[2]),
    .ms_pass_end   (ms_pass_end[2]),
    .ms_colmajor   (ms_colmajor[2]),
    .bist_valid    (bist_valid),
    .bist_port     (bist_port),
    .bist_write    (bist_write),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_fail     (part_bist_fail[2]),
    .drop_count    (drop_count[2])
  );

  fmu_part u_part3 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .part_id       (2'd3),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .mbist_mode    (mbist_mode),
    .in_valid      (fail3_valid),
    .in_ready      (fail3_ready),
    .in_data       (fail3_data),
    .in_last       (fail3_last),
    .in_colmajor   (fail3_colmajor),
    .sp_req_valid  (sp_req_valid[3]),
    .sp_req_ready  (sp_req_ready[3]),
    .sp_req_write  (sp_req_write[3]),
    .sp_req_slot   (sp_req_slot[3]),
    .sp_req_head   (sp_req_head[3]),
    .sp_req_data   (sp_req_data[3]),
    .sp_rsp_valid  (sp_rsp_valid[3]),
    .sp_rsp_head   (sp_rsp_head[3]),
    .sp_rsp_data   (sp_rsp_data[3]),
    .sp_rsp_grant  (sp_rsp_grant[3]),
    .sp_rsp_slot   (sp_rsp_slot[3]),
    .sp_rsp_noslot (sp_rsp_noslot[3]),
    .ms_valid      (ms_valid[3]),
    .ms_ready      (ms_ready[3]),
    .ms_data       (ms_data[3]),
    .ms_last       (ms_last[3]),
    .ms_empty      (ms_empty[3]),
    .ms_partial    (ms_partial[3]),
    .ms_pass_end   (ms_pass_end[3]),
    .ms_colmajor   (ms_colmajor[3]),
    .bist_valid    (bist_valid),
    .bist_port     (bist_port),
    .bist_write    (bist_write),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_fail     (part_bist_fail[3]),
    .drop_count    (drop_count[3])
  );

  // Top scan chains are stitched after placement
  assign scan_out[19:16] = '0;

  // Spill clock
  // It also opens the gates of the spill buffer's port registers, which the
  // collars need for their reads in MBIST.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n)
      spill_clock_enable <= 1'b1;
    else
      spill_clock_enable <= sp_req_valid[0] || sp_req_valid[1] || sp_req_valid[2] || sp_req_valid[3]
                         || link_busy[0] || link_busy[1] || link_busy[2] || link_busy[3]
                         || bank_busy[0] || bank_busy[1] || alloc_busy || mbist_mode;
  end

  fmu_clock_gate u_spill_clock_gate (
    .clk         (core_clk),
    .enable      (spill_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (spill_clk)
  );

  // Spill links
  for (genvar part = 0; part < 4; part++) begin : gen_link
    logic        response_bank;
    logic        response_valid;

    assign response_bank = bank_response_valid[1] && (bank_response_part[1] == 2'(part));
    assign response_valid = response_bank || (bank_response_valid[0] && (bank_response_part[0] == 2'(part)));
    assign link_write_grant[part] = bank_write_grant[0][part] || bank_write_grant[1][part];
    assign link_read_grant[part] = bank_read_grant[0][part] || bank_read_grant[1][part];

    fmu_spill_link u_link (
      .clk                (core_clk),
      .gated_clk          (spill_clk),
      .rst_n              (rst_n),
      .sp_req_valid       (sp_req_valid[part]),
      .sp_req_ready       (sp_req_ready[part]),
      .sp_req_write       (sp_req_write[part]),
      .sp_req_slot        (sp_req_slot[part]),
      .sp_req_head        (sp_req_head[part]),
      .sp_req_data        (sp_req_data[part]),
      .sp_rsp_valid       (sp_rsp_valid[part]),
      .sp_rsp_head        (sp_rsp_head[part]),
      .sp_rsp_data        (sp_rsp_data[part]),
      .sp_rsp_grant       (sp_rsp_grant[part]),
      .sp_rsp_slot        (sp_rsp_slot[part]),
      .sp_rsp_noslot      (sp_rsp_noslot[part]),
      .write_request      (link_write_request[part]),
      .write_bank         (link_write_bank[part]),
      .write_addr         (link_write_addr[part]),
      .write_data         (link_write_data[part]),
      .write_grant        (link_write_grant[part]),
      .read_request       (link_read_request[part]),
      .read_bank          (link_read_bank[part]),
      .read_addr          (link_read_addr[part]),
      .read_head          (link_read_head[part]),
      .read_grant         (link_read_grant[part]),
      .token_spent        (token_spent[part]),
      .candidate_slot     (candidate_slot[part]),
      .candidate_written  (candidate_written[part]),
      .grant              (token_grant[part]),
      .grant_slot         (token_slot),
      .noslot             (token_noslot[part]),
      .response_valid     (response_valid),
      .response_head      (response_bank ? bank_response_head[1] : bank_response_head[0]),
      .response_data      (response_bank ? bank_rdata[1] : bank_rdata[0]),
      .busy               (link_busy[part])
    );
  end

  // Slot allocator
  fmu_spill_alloc u_spill_alloc (
    .clk                (spill_clk),
    .rst_n              (rst_n),
    .enable             (!mbist_mode),
    .token_spent        (token_spent),
    .candidate_slot     (candidate_slot),
    .candidate_written  (candidate_written),
    .grant              (token_grant),
    .grant_slot         (token_slot),
    .noslot             (token_noslot),
    .bank_read          (bank_access_read),
    .bank_write         (bank_access_write),
    .bank_addr          (bank_access_addr),
    .bank_part          (bank_part),
    .busy               (alloc_busy)
  );

  // Bank arbiters
  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
    logic write_request [4];
    logic read_request [4];
    logic write_grant [4];
    logic read_grant [4];

    for (genvar part = 0; part < 4; part++) begin : gen_request
      assign write_request[part] = link_write_request[part] && (link_write_bank[part] == 1'(bank));
      assign read_request[part] = link_read_request[part] && (link_read_bank[part] == 1'(bank));
      assign bank_write_grant[bank][part] = write_grant[part];
      assign bank_read_grant[bank][part] = read_grant[part];
    end

    fmu_spill_bank u_bank (
      .clk            (spill_clk),
      .rst_n          (rst_n),
      .write_request  (write_request),
      .write_addr     (link_write_addr),
      .write_data     (link_write_data),
      .write_grant    (write_grant),
      .read_request   (read_request),
      .read_addr      (link_read_addr),
      .read_head      (link_read_head),
      .read_grant     (read_grant),
      .read           (bank_read[bank]),
      .write          (bank_write[bank]),
      .addr           (bank_addr[bank]),
      .wdata          (bank_wdata[bank]),
      .access_read    (bank_access_read[bank]),
      .access_write   (bank_access_write[bank]),
      .access_addr    (bank_access_addr[bank]),
      .access_part    (bank_part[bank]),
      .response_valid (bank_response_valid[bank]),
      .response_part  (bank_response_part[bank]),
      .response_head  (bank_response_head[bank]),
      .busy           (bank_busy[bank])
    );
  end

  // Spill buffer
  // Give each bank's port registers a gate of their own. Behind spill_clk,
  // synthesis would merge the address register with the arbiter's copy of the
  // access, which is not placed at the macro.
  for (genvar bank = 0; bank < 2; bank++) begin : gen_spill_port_gate
    fmu_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (spill_clock_enable),
      .test_enable (test_mode),
      .gated_clk   (spill_port_clk[bank])
    );
  end

  fmu_sram_1p u_spill0 (
    .clk       (core_clk),
    .gated_clk (spill_port_clk[0]),
    .bist_en   (mbist_mode),
    .read      (bank_read[0]),
    .write     (bank_write[0]),
    .addr      (bank_addr[0]),
    .wdata     (bank_wdata[0]),
    .rdata     (bank_rdata[0]),
    .bist_men  (spill_bist_men[0]),
    .bist_wen  (spill_bist_wen[0]),
    .bist_ren  (spill_bist_ren[0]),
    .bist_addr (spill_bist_addr[0]),
    .bist_din  (spill_bist_din[0])
  );

  fmu_mbist_collar #(
    .WIDTH(64),
    .TWO_PORT(0)
  ) u_spill0_collar (
    .clk         (mbist_clk),
    .rst_n       (rst_n),
    .bist_valid  (bist_valid),
    .bist_port   (bist_port),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .a_rdata     (bank_rdata[0]),
    .b_rdata     (64'b0),
    .bist_a_men  (spill_bist_men[0]),
    .bist_a_wen  (spill_bist_wen[0]),
    .bist_a_ren  (spill_bist_ren[0]),
    .bist_a_addr (spill_bist_addr[0]),
    .bist_a_din  (spill_bist_din[0]),
    .bist_b_men  (spill_unused_b_men[0]),
    .bist_b_wen  (spill_unused_b_wen[0]),
    .bist_b_ren  (spill_unused_b_ren[0]),
    .bist_b_addr (spill_unused_b_addr[0]),
    .bist_b_din  (spill_unused_b_din[0]),
    .fail        (spill_bist_fail[0])
  );

  fmu_sram_1p u_spill1 (
    .clk       (core_clk),
    .gated_clk (spill_port_clk[1]),
    .bist_en   (mbist_mode),
    .read      (bank_read[1]),
    .write     (bank_write[1]),
    .addr      (bank_addr[1]),
    .wdata     (bank_wdata[1]),
    .rdata     (bank_rdata[1]),
    .bist_men  (spill_bist_men[1]),
    .bist_wen  (spill_bist_wen[1]),
    .bist_ren  (spill_bist_ren[1]),
    .bist_addr (spill_bist_addr[1]),
    .bist_din  (spill_bist_din[1])
  );

  fmu_mbist_collar #(
    .WIDTH(64),
    .TWO_PORT(0)
  ) u_spill1_collar (
    .clk         (mbist_clk),
    .rst_n       (rst_n),
    .bist_valid  (bist_valid),
    .bist_port   (bist_port),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .a_rdata     (bank_rdata[1]),
    .b_rdata     (64'b0),
    .bist_a_men  (spill_bist_men[1]),
    .bist_a_wen  (spill_bist_wen[1]),
    .bist_a_ren  (spill_bist_ren[1]),
    .bist_a_addr (spill_bist_addr[1]),
    .bist_a_din  (spill_bist_din[1]),
    .bist_b_men  (spill_unused_b_men[1]),
    .bist_b_wen  (spill_unused_b_wen[1]),
    .bist_b_ren  (spill_unused_b_ren[1]),
    .bist_b_addr (spill_unused_b_addr[1]),
    .bist_b_din  (spill_unused_b_din[1]),
    .fail        (spill_bist_fail[1])
  );

  // Line-list clock
  // It also opens the gates of the line-list buffer's port registers, as the
  // spill clock does for the spill buffer.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n)
      ll_clock_enable <= 1'b1;
    else
      ll_clock_enable <= ms_valid[0] || ms_valid[1] || ms_valid[2] || ms_valid[3]
                      || builder_busy[0] || builder_busy[1] || builder_busy[2] || builder_busy[3]
                      || buffer_busy[0] || buffer_busy[1]
                      || (skid_count[0] != 0) || (skid_count[1] != 0) || ll_valid || mbist_mode;
  end

  fmu_clock_gate u_ll_clock_gate (
    .clk         (core_clk),
    .enable      (ll_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (ll_clk)
  );

  // Line-list builders
  for (genvar part = 0; part < 4; part++) begin : gen_builder
    fmu_ll_builder u_builder (
      .clk               (core_clk),
      .gated_clk         (ll_clk),
      .rst_n             (rst_n),
      .ms_valid          (ms_valid[part]),
      .ms_ready          (ms_ready[part]),
      .ms_data           (ms_data[part]),
      .ms_last           (ms_last[part]),
      .ms_empty          (ms_empty[part]),
      .ms_partial        (ms_partial[part]),
      .ms_pass_end       (ms_pass_end[part]),
      .ms_colmajor       (ms_colmajor[part]),
      .entry_valid       (entry_valid[part]),
      .entry_data        (entry_data[part]),
      .entry_pop         (entry_pop[part]),
      .window_attributes (window_attributes[part]),
      .window_pop        (window_pop[part]),
      .queue_count       (queue_count[part]),
      .busy              (builder_busy[part])
    );
  end

  // Line-list lanes
  for (genvar lane = 0; lane < 2; lane++) begin : gen_lane
    logic        lane_entry_valid [2];
    logic [31:0] lane_entry_data [2];
    logic        lane_entry_pop [2];
    logic [2:0]  lane_window_attributes [2];
    logic        lane_window_pop [2];
    logic [9:0]  lane_queue_count [2];
    logic        read_valid;
    logic        read_queue;
    logic [31:0] read_data;
    logic [2:0]  read_attributes;

    for (genvar queue = 0; queue < 2; queue++) begin : gen_queue
      assign lane_entry_valid[queue] = entry_valid[2*lane+queue];
      assign lane_entry_data[queue] = entry_data[2*lane+queue];
      assign entry_pop[2*lane+queue] = lane_entry_pop[queue];
      assign lane_window_attributes[queue] = window_attributes[2*lane+queue];
      assign window_pop[2*lane+queue] = lane_window_pop[queue];
      assign queue_count[2*lane+queue] = lane_queue_count[queue];
    end

    fmu_ll_buffer u_buffer (
      .clk               (ll_clk),
      .rst_n             (rst_n),
      .entry_valid       (lane_entry_valid),
      .entry_data        (lane_entry_data),
      .entry_pop         (lane_entry_pop),
      .window_attributes (lane_window_attributes),
      .window_pop        (lane_window_pop),
      .queue_count       (lane_queue_count),
      .a_write           (llbuf_a_write[lane]),
      .a_addr            (llbuf_a_addr[lane]),
      .a_wdata           (llbuf_a_wdata[lane]),
      .b_read            (llbuf_b_read[lane]),
      .b_addr            (llbuf_b_addr[lane]),
      .b_rdata           (llbuf_b_rdata[lane]),
      .read_valid        (read_valid),
      .read_queue        (read_queue),
      .read_data         (read_data),
      .read_attributes   (read_attributes),
      .skid_count        (skid_count[lane]),
      .busy              (buffer_busy[lane])
    );

    fmu_ll_lane #(
      .LANE(1'(lane))
    ) u_lane (
      .clk             (ll_clk),
      .rst_n           (rst_n),
      .read_valid      (read_valid),
      .read_queue      (read_queue),
      .read_data       (read_data),
      .read_attributes (read_attributes),
      .skid_count      (skid_count[lane]),
      .thresh_row      (thresh_row),
      .thresh_col      (thresh_col),
      .lane_valid      (lane_valid[lane]),
      .lane_pop        (lane_pop[lane]),
      .lane_data       (lane_data[lane]),
      .lane_end        (lane_end[lane]),
      .lane_count      (lane_count[lane]),
      .lane_repair     (lane_repair[lane]),
      .lane_partial    (lane_partial[lane]),
      .lane_pass_end   (lane_pass_end[lane]),
      .lane_colmajor   (lane_colmajor[lane])
    );
  end

  // Line-list buffer
  for (genvar lane = 0; lane < 2; lane++) begin : gen_llbuf_port_gate
    fmu_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (ll_clock_enable),
      .test_enable (test_mode),
      .gated_clk   (llbuf_port_clk[lane])
    );
  end

  fmu_sram_2p u_llbuf0 (
    .clk         (core_clk),
    .gated_clk   (llbuf_port_clk[0]),
    .bist_en     (mbist_mode),
    .a_read      (1'b0),
    .a_write     (llbuf_a_write[0]),
    .a_addr      (llbuf_a_addr[0]),
    .a_wdata     (llbuf_a_wdata[0]),
    .a_rdata     (llbuf_a_rdata[0]),
    .b_read      (llbuf_b_read[0]),
    .b_write     (1'b0),
    .b_addr      (llbuf_b_addr[0]),
    .b_wdata     (32'b0),
    .b_rdata     (llbuf_b_rdata[0]),
    .bist_a_men  (llbuf_bist_a_men[0]),
    .bist_a_wen  (llbuf_bist_a_wen[0]),
    .bist_a_ren  (llbuf_bist_a_ren[0]),
    .bist_a_addr (llbuf_bist_a_addr[0]),
    .bist_a_din  (llbuf_bist_a_din[0]),
    .bist_b_men  (llbuf_bist_b_men[0]),
    .bist_b_wen  (llbuf_bist_b_wen[0]),
    .bist_b_ren  (llbuf_bist_b_ren[0]),
    .bist_b_addr (llbuf_bist_b_addr[0]),
    .bist_b_din  (llbuf_bist_b_din[0])
  );

  fmu_mbist_collar #(
    .WIDTH(32),
    .TWO_PORT(1)
  ) u_llbuf0_collar (
    .clk         (mbist_clk),
    .rst_n       (rst_n),
    .bist_valid  (bist_valid),
    .bist_port   (bist_port),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .a_rdata     (llbuf_a_rdata[0]),
    .b_rdata     (llbuf_b_rdata[0]),
    .bist_a_men  (llbuf_bist_a_men[0]),
    .bist_a_wen  (llbuf_bist_a_wen[0]),
    .bist_a_ren  (llbuf_bist_a_ren[0]),
    .bist_a_addr (llbuf_bist_a_addr[0]),
    .bist_a_din  (llbuf_bist_a_din[0]),
    .bist_b_men  (llbuf_bist_b_men[0]),
    .bist_b_wen  (llbuf_bist_b_wen[0]),
    .bist_b_ren  (llbuf_bist_b_ren[0]),
    .bist_b_addr (llbuf_bist_b_addr[0]),
    .bist_b_din  (llbuf_bist_b_din[0]),
    .fail        (llbuf_bist_fail[0])
  );

  fmu_sram_2p u_llbuf1 (
    .clk         (core_clk),
    .gated_clk   (llbuf_port_clk[1]),
    .bist_en     (mbist_mode),
    .a_read      (1'b0),
    .a_write     (llbuf_a_write[1]),
    .a_addr      (llbuf_a_addr[1]),
    .a_wdata     (llbuf_a_wdata[1]),
    .a_rdata     (llbuf_a_rdata[1]),
    .b_read      (llbuf_b_read[1]),
    .b_write     (1'b0),
    .b_addr      (llbuf_b_addr[1]),
    .b_wdata     (32'b0),
    .b_rdata     (llbuf_b_rdata[1]),
    .bist_a_men  (llbuf_bist_a_men[1]),
    .bist_a_wen  (llbuf_bist_a_wen[1]),
    .bist_a_ren  (llbuf_bist_a_ren[1]),
    .bist_a_addr (llbuf_bist_a_addr[1]),
    .bist_a_din  (llbuf_bist_a_din[1]),
    .bist_b_men  (llbuf_bist_b_men[1]),
    .bist_b_wen  (llbuf_bist_b_wen[1]),
    .bist_b_ren  (llbuf_bist_b_ren[1]),
    .bist_b_addr (llbuf_bist_b_addr[1]),
    .bist_b_din  (llbuf_bist_b_din[1])
  );

  fmu_mbist_collar #(
    .WIDTH(32),
    .TWO_PORT(1)
  ) u_llbuf1_collar (
    .clk         (mbist_clk),
    .rst_n       (rst_n),
    .bist_valid  (bist_valid),
    .bist_port   (bist_port),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .a_rdata     (llbuf_a_rdata[1]),
    .b_rdata     (llbuf_b_rdata[1]),
    .bist_a_men  (llbuf_bist_a_men[1]),
    .bist_a_wen  (llbuf_bist_a_wen[1]),
    .bist_a_ren  (llbuf_bist_a_ren[1]),
    .bist_a_addr (llbuf_bist_a_addr[1]),
    .bist_a_din  (llbuf_bist_a_din[1]),
    .bist_b_men  (llbuf_bist_b_men[1]),
    .bist_b_wen  (llbuf_bist_b_wen[1]),
    .bist_b_ren  (llbuf_bist_b_ren[1]),
    .bist_b_addr (llbuf_bist_b_addr[1]),
    .bist_b_din  (llbuf_bist_b_din[1]),
    .fail        (llbuf_bist_fail[1])
  );

  // Output stage
  fmu_ll_output u_ll_output (
    .clk           (ll_clk),
    .rst_n         (rst_n),
    .lane_valid    (lane_valid),
    .lane_pop      (lane_pop),
    .lane_data     (lane_data),
    .lane_end      (lane_end),
    .lane_count    (lane_count),
    .lane_repair   (lane_repair),
    .lane_partial  (lane_partial),
    .lane_pass_end (lane_pass_end),
    .lane_colmajor (lane_colmajor),
    .ll_valid      (ll_valid),
    .ll_ready      (ll_ready),
    .ll_data       (ll_data),
    .ll_keep       (ll_keep),
    .ll_end        (ll_end),
    .ll_count      (ll_count),
    .ll_repair     (ll_repair),
    .ll_partial    (ll_partial),
    .ll_pass_end   (ll_pass_end),
    .ll_colmajor   (ll_colmajor)
  );

  // MBIST start and clock
  fmu_sync u_mbist_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (mbist_mode),
    .q     (mbist_start)
  );

  // Open the MBIST clock in reset and for the whole session, so that its registers are cleared
  // even when the synchronized reset powers up low. mbist_mode changes only in reset.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n)
      mbist_awake <= 1'b1;
    else
      mbist_awake <= mbist_mode;
  end

  fmu_clock_gate u_mbist_clock_gate (
    .clk         (core_clk),
    .enable      (mbist_awake),
    .test_enable (test_mode),
    .gated_clk   (mbist_clk)
  );

  fmu_mbist_ctrl u_mbist (
    .clk        (mbist_clk),
    .rst_n      (rst_n),
    .start      (mbist_start),
    .bist_valid (ctrl_valid),
    .bist_port  (ctrl_port),
    .bist_write (ctrl_write),
    .bist_addr  (ctrl_addr),
    .bist_data  (ctrl_data),
    .done       (ctrl_done)
  );

  // Command register for the collars and partitions
  always_ff @(posedge mbist_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_valid <= 1'b0;
      bist_port <= 1'b0;
      bist_write <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
    end else begin
      bist_valid <= ctrl_valid;
      bist_port <= ctrl_port;
      bist_write <= ctrl_write;
      bist_addr <= ctrl_addr;
      bist_data <= ctrl_data;
    end
  end

  // Fail bits of the macros: 2p and 2p+1 in partition p, then spill and line-list buffers
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int part = 0; part < 4; part++)
        part_fail[part] <= '0;
    end else begin
      for (int part = 0; part < 4; part++)
        part_fail[part] <= part_bist_fail[part];
    end
  end

  assign mbist_fails = {llbuf_bist_fail[1], llbuf_bist_fail[0], spill_bist_fail[1], spill_bist_fail[0],
                        part_fail[3], part_fail[2], part_fail[1], part_fail[0]};

  // Session end
  // The controller holds done back until the partitions' fail bits have crossed both port
  // registers, so no further delay is needed here.
  always_ff @(posedge mbist_clk or negedge rst_n) begin
    if (!rst_n) begin
      session_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      session_done <= ctrl_done;
      mbist_fail <= ctrl_done && (mbist_fails != 0);
    end
  end

  // Raise mbist_done only once the ring holds the results, so that the core
  // reset which ends the session cannot come before the ring has captured
  // them. The pin then holds until the reset, even across a ring reset.
  always_ff @(posedge mbist_clk or negedge rst_n) begin
    if (!rst_n)
      mbist_done <= 1'b0;
    else if (session_done && mbist_held)
      mbist_done <= 1'b1;
  end

  // Register the running flag, because it crosses into the ring domain
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n)
      mbist_running <= 1'b0;
    else
      mbist_running <= mbist_start && !session_done;
  end

  // Drop counters towards the ring
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n)
      drop_counts <= '0;
    else
      for (int part = 0; part < 4; part++)
        drop_counts[16*part +: 16] <= drop_count[part];
  end

  // Register ring
  logic ring_clock;

  fmu_clock_mux u_ring_clock_mux (
    .clk0   (ring_clk),
    .clk1   (core_clk),
    .select (test_mode),
    .clk    (ring_clock)
  );

  fmu_ring u_ring (
    .ring_clk       (ring_clock),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .core_clk       (core_clk),
    .core_rst_n     (rst_n),
    .drop_counts    (drop_counts),
    .mbist_running  (mbist_running),
    .mbist_done     (session_done),
    .mbist_fails    (mbist_fails),
    .mbist_held     (mbist_held),
    .thresh_row     (thresh_row),
    .thresh_col     (thresh_col)
  );

endmodule
