module greenstone_tfm
  import tfm_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              afe_valid,
  input  logic [ELEMENTS*SAMPLE_BITS-1:0]   afe_data,
  input  logic                              fire_valid,
  input  logic                              fire_polarity,
  input  logic [3:0]                        fire_index,
  output logic                              img_valid,
  output logic [63:0]                       img_data,
  output logic                              img_last,
  input  logic                              img_ready,
  input  logic                              pclk,
  input  logic                              presetn,
  input  logic                              apb_psel,
  input  logic                              apb_penable,
  input  logic                              apb_pwrite,
  input  logic [11:0]                       apb_paddr,
  input  logic [31:0]                       apb_pwdata,
  input  logic [3:0]                        apb_pstrb,
  input  logic [2:0]                        apb_pprot,
  output logic [31:0]                       apb_prdata,
  output logic                              apb_pready,
  output logic                              apb_pslverr,
  input  logic                              test_mode,
  input  logic                              scan_en,
  input  logic [TOP_CHAINS-1:0]             scan_in,
  output logic [TOP_CHAINS-1:0]             scan_out
);

  localparam int CHANNELS = PARTITIONS * LANES;

  // core reset: one synchronizer, then one stage to every core register and partition
  logic core_reset_root;
  logic sequencer_rst_n;
  logic regs_rst_n;
  logic capture_rst_n;
  logic align_rst_n;
  logic xbar_rst_n;
  logic image_rst_n;
  logic [PARTITIONS-1:0] part_rst_n;

  reset_sync u_reset_core (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_reset_root)
  );

  reset_sync #(.STAGES(1)) u_reset_sequencer (
    .clk(clk),
    .rst_n(core_reset_root),
    .test_mode(test_mode),
    .rst_n_out(sequencer_rst_n)
  );

  reset_sync #(.STAGES(1)) u_reset_regs (
    .clk(clk),
    .rst_n(core_reset_root),
    .test_mode(test_mode),
    .rst_n_out(regs_rst_n)
  );

  reset_sync #(.STAGES(1)) u_reset_capture (
    .clk(clk),
    .rst_n(core_reset_root),
    .test_mode(test_mode),
    .rst_n_out(capture_rst_n)
  );

  reset_sync #(.STAGES(1)) u_reset_align (
    .clk(clk),
    .rst_n(core_reset_root),
    .test_mode(test_mode),
    .rst_n_out(align_rst_n)
  );

  reset_sync #(.STAGES(1)) u_reset_xbar (
    .clk(clk),
    .rst_n(core_reset_root),
    .test_mode(test_mode),
    .rst_n_out(xbar_rst_n)
  );

  reset_sync #(.STAGES(1)) u_reset_image (
    .clk(clk),
    .rst_n(core_reset_root),
    .test_mode(test_mode),
    .rst_n_out(image_rst_n)
  );

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_part_reset
    reset_sync #(.STAGES(1)) u_reset_part (
      .clk(clk),
      .rst_n(core_reset_root),
      .test_mode(test_mode),
      .rst_n_out(part_rst_n[p])
    );
  end

  // APB reset
  logic apb_rst_n;

  reset_sync u_reset_apb (
    .clk(pclk),
    .rst_n(presetn),
    .test_mode(test_mode),
    .rst_n_out(apb_rst_n)
  );

  // sequencer and register file
  logic                          cap_start;
  logic                          cap_second;
  logic                          cap_abort;
  logic                          cap_done;
  logic                          cadence_err;
  logic [7:0]                    gate_start;
  logic [7:0]                    gate_end;
  logic                          gate_en;
  logic                          lag_load;
  logic [ELEMENTS*LAG_BITS-1:0]  lag_init;
  logic [ELEMENTS*LAG_BITS-1:0]  lag_value;
  logic                          pass_active;
  logic                          trace_go;
  logic [3:0]                    trace_elem;
  logic [7:0]                    trace_word;
  logic                          trace_done;
  logic [31:0]                   trace_data;
  logic                          part_cfg_valid;
  logic [4:0]                    part_cfg_addr;
  logic [15:0]                   part_cfg_data;
  logic                          part_pass_start;
  logic                          part_pass_first;
  logic [3:0]                    part_pass_tx;
  logic                          part_read_start;
  logic [PARTITIONS-1:0]         part_pass_busy;
  logic                          read_start;
  logic                          read_done;
  logic                          frame_enable;
  logic                          copy_request;
  logic                          copy_ready;
  logic                          cfg_open_pol;
  logic                          cfg_gate_en;
  logic [7:0]                    cfg_gate_start;
  logic [7:0]                    cfg_gate_end;
  logic [ELEMENTS*LAG_BITS-1:0]  cfg_lag_init;
  logic [29*16-1:0]              cfg_words;
  logic                          clear_valid;
  logic [4:0]                    clear_mask;
  logic                          clear_start;
  logic                          trace_request;
  logic [11:0]                   trace_select;
  logic                          trace_reply;
  logic [31:0]                   trace_result;
  logic [4:0]                    status_sticky;
  logic [4:0]                    status_live;
  logic [15:0]                   status_unpaired;
  logic [15:0]                   status_discarded;
  logic [15:0]                   status_overrun;
  logic [15:0]                   status_frames;
  logic [15:0]                   status_pass_cycles;
  logic [ELEMENTS*LAG_BITS-1:0]  status_lags;
  logic                          status_mbist_refused;
  logic                          mbist_start;
  logic                          mbist_busy;
  logic                          mbist_done;
  logic [ELEMENTS+PARTITIONS-1:0] mbist_result;

  sequencer u_sequencer (
    .clk(clk),
    .rst_n(sequencer_rst_n),
    .scan_en(scan_en),
    .fire_valid(fire_valid),
    .fire_polarity(fire_polarity),
    .fire_index(fire_index),
    .cap_start(cap_start),
    .cap_second(cap_second),
    .cap_abort(cap_abort),
    .cap_done(cap_done),
    .cadence_err(cadence_err),
    .gate_start(gate_start),
    .gate_end(gate_end),
    .gate_en(gate_en),
    .lag_load(lag_load),
    .lag_init(lag_init),
    .lag_value(lag_value),
    .pass_active(pass_active),
    .trace_go(trace_go),
    .trace_elem(trace_elem),
    .trace_word(trace_word),
    .trace_done(trace_done),
    .trace_data(trace_data),
    .part_cfg_valid(part_cfg_valid),
    .part_cfg_addr(part_cfg_addr),
    .part_cfg_data(part_cfg_data),
    .part_pass_start(part_pass_start),
    .part_pass_first(part_pass_first),
    .part_pass_tx(part_pass_tx),
    .part_read_start(part_read_start),
    .part_pass_busy(part_pass_busy),
    .read_start(read_start),
    .read_done(read_done),
    .frame_enable(frame_enable),
    .copy_request(copy_request),
    .copy_ready(copy_ready),
    .cfg_open_pol(cfg_open_pol),
    .cfg_gate_en(cfg_gate_en),
    .cfg_gate_start(cfg_gate_start),
    .cfg_gate_end(cfg_gate_end),
    .cfg_lag_init(cfg_lag_init),
    .cfg_words(cfg_words),
    .clear_valid(clear_valid),
    .clear_mask(clear_mask),
    .clear_start(clear_start),
    .trace_request(trace_request),
    .trace_select(trace_select),
    .trace_reply(trace_reply),
    .trace_result(trace_result),
    .status_sticky(status_sticky),
    .status_live(status_live),
    .status_unpaired(status_unpaired),
    .status_discarded(status_discarded),
    .status_overrun(status_overrun),
    .status_frames(status_frames),
    .status_pass_cycles(status_pass_cycles),
    .status_lags(status_lags),
    .status_mbist_refused(status_mbist_refused),
    .mbist_start(mbist_start),
    .mbist_busy(mbist_busy)
  );

  apb_regs u_apb_regs (
    .pclk(pclk),
    .presetn(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .clk(clk),
    .rst_n(regs_rst_n),
    .scan_en(scan_en),
    .frame_enable(frame_enable),
    .copy_request(copy_request),
    .copy_ready(copy_ready),
    .cfg_open_pol(cfg_open_pol),
    .cfg_gate_en(cfg_gate_en),
    .cfg_gate_start(cfg_gate_start),
    .cfg_gate_end(cfg_gate_end),
    .cfg_lag_init(cfg_lag_init),
    .cfg_words(cfg_words),
    .clear_valid(clear_valid),
    .clear_mask(clear_mask),
    .clear_start(clear_start),
    .trace_request(trace_request),
    .trace_select(trace_select),
    .trace_reply(trace_reply),
    .trace_result(trace_result),
    .status_sticky(status_sticky),
    .status_live(status_live),
    .status_unpaired(status_unpaired),
    .status_discarded(status_discarded),
    .status_overrun(status_overrun),
    .status_frames(status_frames),
    .status_pass_cycles(status_pass_cycles),
    .status_lags(status_lags),
    .status_mbist_refused(status_mbist_refused),
    .status_mbist_busy(mbist_busy),
    .status_mbist_done(mbist_done),
    .status_mbist_fail(mbist_result)
  );

  // memory test of the banks, and of the partitions through their own controllers
  logic                      mbist_test;
  logic                      mbist_access;
  logic                      mbist_write;
  logic [BANK_ADDR_BITS-1:0] mbist_addr;
  logic                      mbist_value;
  logic                      mbist_checker;
  logic [ELEMENTS-1:0]       bank_fail;
  logic                      part_mbist_start;
  logic [PARTITIONS-1:0]     part_mbist_busy;
  logic [PARTITIONS-1:0]     part_mbist_fail;

  mbist_ctrl #(
    .ADDR_BITS(BANK_ADDR_BITS),
    .MEMORIES(ELEMENTS),
    .REMOTES(PARTITIONS)
  ) u_mbist (
    .clk(clk),
    .rst_n(sequencer_rst_n),
    .scan_en(scan_en),
    .start(mbist_start),
    .busy(mbist_busy),
    .done(mbist_done),
    .result(mbist_result),
    .test(mbist_test),
    .access(mbist_access),
    .write(mbist_write),
    .addr(mbist_addr),
    .value(mbist_value),
    .checkerboard(mbist_checker),
    .fail(bank_fail),
    .remote_start(part_mbist_start),
    .remote_busy(part_mbist_busy),
    .remote_fail(part_mbist_fail)
  );

  // sample capture
  logic                            beat_take;
  logic [ELEMENTS*SAMPLE_BITS-1:0] beat_samples;
  logic [2:0]                      slot_phase;
  logic                            slot_flush;
  logic [7:0]                      slot_index;
  logic                            align_second;
  logic                            align_run;
  logic                            align_kill;
  logic                            lag_update;
  logic                            window_on;
  logic [7:0]                      window_first;
  logic [7:0]                      window_last;

  capture u_capture (
    .clk(clk),
    .rst_n(capture_rst_n),
    .scan_en(scan_en),
    .afe_valid(afe_valid),
    .afe_data(afe_data),
    .cap_start(cap_start),
    .cap_second(cap_second),
    .cap_abort(cap_abort),
    .gate_en(gate_en),
    .gate_start(gate_start),
    .gate_end(gate_end),
    .cap_done(cap_done),
    .cadence_err(cadence_err),
    .beat_take(beat_take),
    .beat_samples(beat_samples),
    .slot_phase(slot_phase),
    .slot_flush(slot_flush),
    .slot_index(slot_index),
    .second(align_second),
    .run(align_run),
    .kill(align_kill),
    .lag_update(lag_update),
    .window_on(window_on),
    .window_first(window_first),
    .window_last(window_last)
  );

  // alignment state and lanes
  logic [ELEMENTS-1:0]                prev_sample_we;
  logic [ALIGN_LANES*SAMPLE_BITS-1:0] prev_sample_wd;
  logic [ELEMENTS*SAMPLE_BITS-1:0]    prev_sample;
  logic [ELEMENTS-1:0]                chain_we;
  logic [ALIGN_LANES*CHAIN_BITS-1:0]  chain_wd;
  logic [ELEMENTS*CHAIN_BITS-1:0]     chain;
  logic [ELEMENTS-1:0]                corr_we;
  logic [ALIGN_LANES*CORR_BITS-1:0]   corr_wd;
  logic [ELEMENTS*CORR_BITS-1:0]      corr;
  logic [ELEMENTS-1:0]                align_rd;
  logic [ALIGN_LANES*8-1:0]           align_rd_addr;
  logic [ELEMENTS-1:0]                align_wr;
  logic [ALIGN_LANES*8-1:0]           align_wr_addr;
  logic [ALIGN_LANES*32-1:0]          align_wr_data;
  logic [ELEMENTS*16-1:0]             bank_low;
  logic [ELEMENTS*SAMPLE_BITS-1:0]    bank_high;

  align_state u_align_state (
    .clk(clk),
    .rst_n(align_rst_n),
    .scan_en(scan_en),
    .clear(cap_start),
    .lag_load(lag_load),
    .lag_init(lag_init),
    .lag_update(lag_update),
    .gate_en(gate_en),
    .lag(lag_value),
    .prev_sample_we(prev_sample_we),
    .prev_sample_wd(prev_sample_wd),
    .prev_sample(prev_sample),
    .chain_we(chain_we),
    .chain_wd(chain_wd),
    .chain(chain),
    .corr_we(corr_we),
    .corr_wd(corr_wd),
    .corr(corr)
  );

  // lane l serves elements 3l to 3l+2, the last lane element 15 alone
  for (genvar l = 0; l < ALIGN_LANES; l++) begin : g_align
    localparam int SERVED = (l == ALIGN_LANES - 1) ? ELEMENTS - 3 * l : 3;
    localparam int FIRST = 3 * l;

    align_lane #(.SERVED(SERVED)) u_lane (
      .clk(clk),
      .rst_n(align_rst_n),
      .scan_en(scan_en),
      .run(align_run),
      .kill(align_kill),
      .second(align_second),
      .beat_take(beat_take),
      .beat_samples(beat_samples[FIRST*SAMPLE_BITS +: SERVED*SAMPLE_BITS]),
      .slot_phase(slot_phase),
      .slot_flush(slot_flush),
      .slot_index(slot_index),
      .window_on(window_on),
      .window_first(window_first),
      .window_last(window_last),
      .lag(lag_value[FIRST*LAG_BITS +: SERVED*LAG_BITS]),
      .prev_sample(prev_sample[FIRST*SAMPLE_BITS +: SERVED*SAMPLE_BITS]),
      .prev_sample_we(prev_sample_we[FIRST +: SERVED]),
      .prev_sample_wd(prev_sample_wd[l*SAMPLE_BITS +: SAMPLE_BITS]),
      .chain(chain[FIRST*CHAIN_BITS +: SERVED*CHAIN_BITS]),
      .chain_we(chain_we[FIRST +: SERVED]),
      .chain_wd(chain_wd[l*CHAIN_BITS +: CHAIN_BITS]),
      .corr(corr[FIRST*CORR_BITS +: SERVED*CORR_BITS]),
      .corr_we(corr_we[FIRST +: SERVED]),
      .corr_wd(corr_wd[l*CORR_BITS +: CORR_BITS]),
      .rd_select(align_rd[FIRST +: SERVED]),
      .rd_addr(align_rd_addr[l*8 +: 8]),
      .wr_select(align_wr[FIRST +: SERVED]),
      .wr_addr(align_wr_addr[l*8 +: 8]),
      .wr_data(align_wr_data[l*32 +: 32]),
      .bank_low(bank_low[FIRST*16 +: SERVED*16]),
      .bank_high(bank_high[FIRST*SAMPLE_BITS +: SERVED*SAMPLE_BITS])
    );
  end

  // crossbar and sample banks
  logic [CHANNELS*BANK_ADDR_BITS-1:0] part_bank_addr;
  logic [CHANNELS*BANK_DATA_BITS-1:0] part_bank_data;
  logic [ELEMENTS-1:0]                ram_enable;
  logic [ELEMENTS-1:0]                ram_write;
  logic [ELEMENTS-1:0]                ram_read;
  logic [ELEMENTS*BANK_ADDR_BITS-1:0] ram_addr;
  logic [ELEMENTS*BANK_DATA_BITS-1:0] ram_wdata;
  logic [ELEMENTS*BANK_DATA_BITS-1:0] bank_rdata;

  gather_xbar u_xbar (
    .clk(clk),
    .rst_n(xbar_rst_n),
    .scan_en(scan_en),
    .pass_start(part_pass_start),
    .pass_active(pass_active),
    .part_bank_addr(part_bank_addr),
    .part_bank_data(part_bank_data),
    .align_rd(align_rd),
    .align_rd_addr(align_rd_addr),
    .align_wr(align_wr),
    .align_wr_addr(align_wr_addr),
    .align_wr_data(align_wr_data),
    .trace_go(trace_go),
    .trace_elem(trace_elem),
    .trace_word(trace_word),
    .trace_done(trace_done),
    .trace_data(trace_data),
    .ram_enable(ram_enable),
    .ram_write(ram_write),
    .ram_read(ram_read),
    .ram_addr(ram_addr),
    .ram_wdata(ram_wdata),
    .bank_rdata(bank_rdata)
  );

  for (genvar b = 0; b < ELEMENTS; b++) begin : g_bank
    sample_bank u_bank (
      .clk(clk),
      .rst_n(xbar_rst_n),
      .scan_en(scan_en),
      .enable(ram_enable[b]),
      .write(ram_write[b]),
      .read(ram_read[b]),
      .addr(ram_addr[b*BANK_ADDR_BITS +: BANK_ADDR_BITS]),
      .wdata(ram_wdata[b*BANK_DATA_BITS +: BANK_DATA_BITS]),
      .rdata(bank_rdata[b*BANK_DATA_BITS +: BANK_DATA_BITS]),
      .test(mbist_test),
      .test_access(mbist_access),
      .test_write(mbist_write),
      .test_addr(mbist_addr),
      .test_value(mbist_value),
      .test_checker(mbist_checker),
      .test_fail(bank_fail[b])
    );

    assign bank_low[b*16 +: 16] = bank_rdata[b*BANK_DATA_BITS +: 16];
    assign bank_high[b*SAMPLE_BITS +: SAMPLE_BITS] = bank_rdata[b*BANK_DATA_BITS + 16 +: SAMPLE_BITS];
  end

  // partitions
  logic [PARTITIONS-1:0]    part_out_valid;
  logic [PARTITIONS*64-1:0] part_out_data;
  logic [PARTITIONS-1:0]    part_out_last;
  logic [PARTITIONS-1:0]    part_out_credit;

  tfm_partition u_partition_0 (
    .clk(clk),
    .rst_n(part_rst_n[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[0*PART_CHAINS +: PART_CHAINS]),
    .scan_out(scan_out[0*PART_CHAINS +: PART_CHAINS]),
    .column_id(2'd0),
    .cfg_valid(part_cfg_valid),
    .cfg_addr(part_cfg_addr),
    .cfg_data(part_cfg_data),
    .pass_start(part_pass_start),
    .pass_first(part_pass_first),
    .pass_tx(part_pass_tx),
    .pass_busy(part_pass_busy[0]),
    .bank_addr(part_bank_addr[0*LANES*BANK_ADDR_BITS +: LANES*BANK_ADDR_BITS]),
    .bank_data(part_bank_data[0*LANES*BANK_DATA_BITS +: LANES*BANK_DATA_BITS]),
    .read_start(part_read_start),
    .out_valid(part_out_valid[0]),
    .out_data(part_out_data[0*64 +: 64]),
    .out_last(part_out_last[0]),
    .out_credit(part_out_credit[0]),
    .mbist_start(part_mbist_start),
    .mbist_busy(part_mbist_busy[0]),
    .mbist_fail(part_mbist_fail[0])
  );

  tfm_partition u_partition_1 (
    .clk(clk),
    .rst_n(part_rst_n[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[1*PART_CHAINS +: PART_CHAINS]),
    .scan_out(scan_out[1*PART_CHAINS +: PART_CHAINS]),
    .column_id(2'd1),
    .cfg_valid(part_cfg_valid),
    .cfg_addr(part_cfg_addr),
    .cfg_data(part_cfg_data),
    .pass_start(part_pass_start),
    .pass_first(part_pass_first),
    .pass_tx(part_pass_tx),
    .pass_busy(part_pass_busy[1]),
    .bank_addr(part_bank_addr[1*LANES*BANK_ADDR_BITS +: LANES*BANK_ADDR_BITS]),
    .bank_data(part_bank_data[1*LANES*BANK_DATA_BITS +: LANES*BANK_DATA_BITS]),
    .read_start(part_read_start),
    .out_valid(part_out_valid[1]),
    .out_data(part_out_data[1*64 +: 64]),
    .out_last(part_out_last[1]),
    .out_credit(part_out_credit[1]),
    .mbist_start(part_mbist_start),
    .mbist_busy(part_mbist_busy[1]),
    .mbist_fail(part_mbist_fail[1])
  );

  tfm_partition u_partition_2 (
    .clk(clk),
    .rst_n(part_rst_n[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[2*PART_CHAINS +: PART_CHAINS]),
    .scan_out(scan_out[2*PART_CHAINS +: PART_CHAINS]),
    .column_id(2'd2),
    .cfg_valid(part_cfg_valid),
    .cfg_addr(part_cfg_addr),
    .cfg_data(part_cfg_data),
    .pass_start(part_pass_start),
    .pass_first(part_pass_first),
    .pass_tx(part_pass_tx),
    .pass_busy(part_pass_busy[2]),
    .bank_addr(part_bank_addr[2*LANES*BANK_ADDR_BITS +: LANES*BANK_ADDR_BITS]),
    .bank_data(part_bank_data[2*LANES*BANK_DATA_BITS +: LANES*BANK_DATA_BITS]),
    .read_start(part_read_start),
    .out_valid(part_out_valid[2]),
    .out_data(part_out_data[2*64 +: 64]),
    .out_last(part_out_last[2]),
    .out_credit(part_out_credit[2]),
    .mbist_start(part_mbist_start),
    .mbist_busy(part_mbist_busy[2]),
    .mbist_fail(part_mbist_fail[2])
  );

  tfm_partition u_partition_3 (
    .clk(clk),
    .rst_n(part_rst_n[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3*PART_CHAINS +: PART_CHAINS]),
    .scan_out(scan_out[3*PART_CHAINS +: PART_CHAINS]),
    .column_id(2'd3),
    .cfg_valid(part_cfg_valid),
    .cfg_addr(part_cfg_addr),
    .cfg_data(part_cfg_data),
    .pass_start(part_pass_start),
    .pass_first(part_pass_first),
    .pass_tx(part_pass_tx),
    .pass_busy(part_pass_busy[3]),
    .bank_addr(part_bank_addr[3*LANES*BANK_ADDR_BITS +: LANES*BANK_ADDR_BITS]),
    .bank_data(part_bank_data[3*LANES*BANK_DATA_BITS +: LANES*BANK_DATA_BITS]),
    .read_start(part_read_start),
    .out_valid(part_out_valid[3]),
    .out_data(part_out_data[3*64 +: 64]),
    .out_last(part_out_last[3]),
    .out_credit(part_out_credit[3]),
    .mbist_start(part_mbist_start),
    .mbist_busy(part_mbist_busy[3]),
    .mbist_fail(part_mbist_fail[3])
  );

  // image output
  image_out u_image_out (
    .clk(clk),
    .rst_n(image_rst_n),
    .scan_en(scan_en),
    .read_start(read_start),
    .read_done(read_done),
    .part_out_valid(part_out_valid),
    .part_out_data(part_out_data),
    .part_out_last(part_out_last),
    .part_out_credit(part_out_credit),
    .img_valid(img_valid),
    .img_data(img_data),
    .img_last(img_last),
    .img_ready(img_ready)
  );

  // the top's own chains are stitched after placement
  assign scan_out[TOP_CHAINS-1:PARTITIONS*PART_CHAINS] = '0;

endmodule
