module sequencer
  import tfm_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // firing markers, west edge
  input  logic                          fire_valid,
  input  logic                          fire_polarity,
  input  logic [3:0]                    fire_index,

  // capture and alignment
  output logic                          cap_start,
  output logic                          cap_second,
  output logic                          cap_abort,
  input  logic                          cap_done,
  input  logic                          cadence_err,
  output logic [7:0]                    gate_start,
  output logic [7:0]                    gate_end,
  output logic                          gate_en,
  output logic                          lag_load,
  output logic [ELEMENTS*LAG_BITS-1:0]  lag_init,
  input  logic [ELEMENTS*LAG_BITS-1:0]  lag_value,
  output logic                          pass_active,

  // trace read of one bank word
  output logic                          trace_go,
  output logic [3:0]                    trace_elem,
  output logic [7:0]                    trace_word,
  input  logic                          trace_done,
  input  logic [31:0]                   trace_data,

  // partitions, broadcast
  output logic                          part_cfg_valid,
  output logic [4:0]                    part_cfg_addr,
  output logic [15:0]                   part_cfg_data,
  output logic                          part_pass_start,
  output logic                          part_pass_first,
  output logic [3:0]                    part_pass_tx,
  output logic                          part_read_start,
  input  logic [PARTITIONS-1:0]         part_pass_busy,

  // image output
  output logic                          read_start,
  input  logic                          read_done,

  // register file, clk side
  input  logic                          frame_enable,
  output logic                          copy_request,
  input  logic                          copy_ready,
  input  logic                          cfg_open_pol,
  input  logic                          cfg_gate_en,
  input  logic [7:0]                    cfg_gate_start,
  input  logic [7:0]                    cfg_gate_end,
  input  logic [ELEMENTS*LAG_BITS-1:0]  cfg_lag_init,
  input  logic [29*16-1:0]              cfg_words,
  input  logic                          clear_valid,
  input  logic [4:0]                    clear_mask,
  input  logic                          trace_request,
  input  logic [11:0]                   trace_select,
  output logic                          trace_reply,
  output logic [31:0]                   trace_result,
  output logic [4:0]                    status_sticky,
  output logic [4:0]                    status_live,
  output logic [15:0]                   status_unpaired,
  output logic [15:0]                   status_discarded,
  output logic [15:0]                   status_overrun,
  output logic [15:0]                   status_frames,
  output logic [15:0]                   status_pass_cycles,
  output logic [ELEMENTS*LAG_BITS-1:0]  status_lags
);

endmodule
