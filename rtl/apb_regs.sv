module apb_regs
  import tfm_pkg::*;
(
  // APB4 slave, presetn already synchronized to pclk
  input  logic                          pclk,
  input  logic                          presetn,
  input  logic                          apb_psel,
  input  logic                          apb_penable,
  input  logic                          apb_pwrite,
  input  logic [11:0]                   apb_paddr,
  input  logic [31:0]                   apb_pwdata,
  input  logic [3:0]                    apb_pstrb,
  input  logic [2:0]                    apb_pprot,
  output logic [31:0]                   apb_prdata,
  output logic                          apb_pready,
  output logic                          apb_pslverr,

  // core side, rst_n is the synchronized core reset
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  output logic                          frame_enable,
  input  logic                          copy_request,
  output logic                          copy_ready,
  output logic                          cfg_open_pol,
  output logic                          cfg_gate_en,
  output logic [7:0]                    cfg_gate_start,
  output logic [7:0]                    cfg_gate_end,
  output logic [ELEMENTS*LAG_BITS-1:0]  cfg_lag_init,
  output logic [29*16-1:0]              cfg_words,
  output logic                          clear_valid,
  output logic [4:0]                    clear_mask,
  output logic                          trace_request,
  output logic [11:0]                   trace_select,
  input  logic                          trace_reply,
  input  logic [31:0]                   trace_result,
  input  logic [4:0]                    status_sticky,
  input  logic [4:0]                    status_live,
  input  logic [15:0]                   status_unpaired,
  input  logic [15:0]                   status_discarded,
  input  logic [15:0]                   status_overrun,
  input  logic [15:0]                   status_frames,
  input  logic [15:0]                   status_pass_cycles,
  input  logic [ELEMENTS*LAG_BITS-1:0]  status_lags
);

endmodule
