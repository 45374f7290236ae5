// Violet-HOST top: semaphore and channel-switch host engine, one flat level.
// The derivative's design file names the top violet_host8 by the define VH_TOP_VIOLET_HOST8.
// Both names are written out: the sign-off command finds the top module by its name in the text.
`ifdef VH_TOP_VIOLET_HOST8
module violet_host8
`else
module violet_host
`endif
  import vh_pkg::*;
(
  input  logic         clk,
  input  logic         regclk,
  input  logic         rst_n,

  // RELEASE BUS
  input  logic         rel_valid,
  input  logic [47:0]  rel_addr,
  input  logic [31:0]  rel_value,

  // FEEDTHROUGH
  input  logic [575:0] ft_in,
  output logic [575:0] ft_out,

  // HUB READ PORT
  output logic         hub_req_valid,
  input  logic         hub_req_ready,
  output logic [47:5]  hub_req_addr,
  output logic [7:0]   hub_req_tag,
  input  logic         hub_rsp_valid,
  input  logic [7:0]   hub_rsp_tag,
  input  logic [255:0] hub_rsp_data,

  // DOORBELL
  input  logic         db_valid,
  output logic         db_ready,
  input  logic [8:0]   db_chid,
  input  logic [23:0]  db_put,

  // REGISTER PORT
  input  logic         reg_req,
  input  logic         reg_wr,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_err,

  // DISPATCH
  output logic         disp_valid,
  input  logic         disp_ready,
  output logic [63:0]  disp_data,

  // SCAN
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESETS
  logic reset;
  logic reg_reset;

  vh_reset_sync u_reset_core (
    .clk       (clk),
    .rst_n     (rst_n),
    .reset     (reset)
  );

  vh_reset_sync u_reset_reg (
    .clk       (regclk),
    .rst_n     (rst_n),
    .reset     (reg_reset)
  );

  // Chains are stitched in the layout
  assign scan_out = '0;

  // RELEASE AND WATCH SIGNALS
  logic                          release_valid;
  logic [47:2]                   release_addr;
  logic [31:0]                   release_value;
  logic [SLOTS-1:0]              ins_req;
  logic [SLOTS-1:0][8:0]         ins_chid;
  logic [SLOTS-1:0][47:2]        ins_addr;
  logic [SLOTS-1:0][31:0]        ins_target;
  logic [SLOTS-1:0]              ins_geq;
  logic [SLOTS-1:0]              ins_seen;
  logic [SLOTS-1:0]              ins_done;
  logic [SLOTS-1:0]              ins_park;
  logic [SLOTS-1:0]              ins_cancel;
  logic [WAYS-1:0]               wake_valid;
  logic [WAYS-1:0][8:0]          wake_chid;
  logic                          wake_parked;
  logic                          block_valid;
  logic [8:0]                    block_chid;
  logic                          park_valid;
  logic [8:0]                    park_chid;
  logic [47:2]                   park_addr;
  logic [31:0]                   park_target;
  logic                          park_geq;
  logic                          disable_valid;
  logic [8:0]                    disable_chid;
  logic                          take_valid;
  logic [47:2]                   take_addr;
  logic [31:0]                   take_target;
  logic                          take_geq;
  logic [SLOTS-1:0]              take_seen;
  logic                          loc_valid;
  logic [8:0]                    loc_chid;
  logic [7:0]                    loc_set;
  logic [1:0]                    loc_way;
  logic                          clear_valid;
  logic [7:0]                    clear_set;
  logic [1:0]                    clear_way;
  logic                          dbg_req;
  logic [7:0]                    dbg_set;
  logic [1:0]                    dbg_way;
  logic                          dbg_ack;
  logic [127:0]                  dbg_entry;
  logic                          dbg_valid;
  logic                          dbg_parked;

  // SCHEDULER SIGNALS
  logic [SLOTS-1:0]              leave_valid;
  logic [SLOTS-1:0]              leave_clear_runnable;
  logic [SLOTS-1:0]              evict;
  logic                          waiting_work;
  logic [SLOTS-1:0]              slot_busy;
  logic                          load_valid;
  logic [SLOT_W-1:0]             load_slot;
  logic [8:0]                    load_chid;
  logic                          load_satisfied;
  logic                          hold_valid;
  logic [8:0]                    hold_chid;
  logic                          hold_ready;
  logic                          hold_resident;
  logic                          ctrl_valid;
  logic [8:0]                    ctrl_chid;
  logic                          ctrl_enable;
  logic [1:0]                    ctrl_priority;
  logic                          ctrl_done;
  logic                          kick_valid;
  logic [8:0]                    kick_chid;
  logic [8:0]                    status_chid;
  logic [7:0]                    status_bits;

  // CHANNEL STATE SIGNALS
  logic                          fill_valid;
  logic [SLOT_W-1:0]             fill_slot;
  logic [8:0]                    fill_chid;
  logic [23:0]                   fill_get;
  logic [23:0]                   fill_put;
  logic [47:8]                   fill_base;
  logic [23:0]                   fill_limit;
  logic [15:0]                   fill_slice;
  logic                          fill_satisfied;
  logic [SLOTS-1:0]              save_req;
  logic [SLOTS-1:0][8:0]         save_chid;
  logic [SLOTS-1:0][23:0]        save_get;
  logic [SLOTS-1:0][23:0]        save_limit;
  logic [SLOTS-1:0][15:0]        save_slice;
  logic [SLOTS-1:0]              save_ack;
  logic                          dbq_valid;
  logic                          dbq_ready;
  logic [8:0]                    dbq_chid;
  logic [23:0]                   dbq_put;
  logic                          bcast_valid;
  logic [8:0]                    bcast_chid;
  logic [23:0]                   bcast_put;
  logic                          cs_req;
  logic                          cs_write;
  logic [8:0]                    cs_chid;
  logic                          cs_hi;
  logic [63:0]                   cs_wdata;
  logic [63:0]                   cs_wmask;
  logic                          cs_done;
  logic [127:0]                  cs_rdata;

  // HUB SIGNALS
  logic [SLOTS-1:0]              req_valid;
  logic [SLOTS-1:0][47:5]        req_addr;
  logic [SLOTS-1:0][7:0]         req_tag;
  logic [SLOTS-1:0]              req_grant;
  logic                          rsp_valid;
  logic [7:0]                    rsp_tag;
  logic [255:0]                  rsp_data;

  // FIFO SIGNALS
  logic [SLOTS-1:0]              fifo_wen;
  logic [SLOTS-1:0][FIFO_AW-1:0] fifo_waddr;
  logic [SLOTS-1:0][63:0]        fifo_wdata;
  logic [SLOTS-1:0]              fifo_ren;
  logic [SLOTS-1:0][FIFO_AW-1:0] fifo_raddr;
  logic [SLOTS-1:0][63:0]        fifo_rdata;
  logic [SLOTS-1:0]              fifo_pop;

  // FEEDTHROUGH
  vh_ft u_ft (
    .clk    (clk),
    .ft_in  (ft_in),
    .ft_out (ft_out)
  );

  // WATCH LIST
  vh_watch u_watch (
    .clk           (clk),
    .reset         (reset),
    .rel_valid     (rel_valid),
    .rel_addr      (rel_addr),
    .rel_value     (rel_value),
    .release_valid (release_valid),
    .release_addr  (release_addr),
    .release_value (release_value),
    .ins_req       (ins_req),
    .ins_chid      (ins_chid),
    .ins_addr      (ins_addr),
    .ins_target    (ins_target),
    .ins_geq       (ins_geq),
    .ins_seen      (ins_seen),
    .ins_done      (ins_done),
    .ins_park      (ins_park),
    .ins_cancel    (ins_cancel),
    .wake_valid    (wake_valid),
    .wake_chid     (wake_chid),
    .wake_parked   (wake_parked),
    .block_valid   (block_valid),
    .block_chid    (block_chid),
    .park_valid    (park_valid),
    .park_chid     (park_chid),
    .park_addr     (park_addr),
    .park_target   (park_target),
    .park_geq      (park_geq),
    .loc_valid     (loc_valid),
    .loc_chid      (loc_chid),
    .loc_set       (loc_set),
    .loc_way       (loc_way),
    .clear_valid   (clear_valid),
    .clear_set     (clear_set),
    .clear_way     (clear_way),
    .dbg_req       (dbg_req),
    .dbg_set       (dbg_set),
    .dbg_way       (dbg_way),
    .dbg_ack       (dbg_ack),
    .dbg_entry     (dbg_entry),
    .dbg_valid     (dbg_valid),
    .dbg_parked    (dbg_parked)
  );

  // SCHEDULER
  vh_sched u_sched (
    .clk                  (clk),
    .reset                (reset),
    .wake_valid           (wake_valid),
    .wake_chid            (wake_chid),
    .wake_parked          (wake_parked),
    .block_valid          (block_valid),
    .block_chid           (block_chid),
    .park_valid           (park_valid),
    .park_chid            (park_chid),
    .loc_valid            (loc_valid),
    .loc_chid             (loc_chid),
    .loc_set              (loc_set),
    .loc_way              (loc_way),
    .clear_valid          (clear_valid),
    .clear_set            (clear_set),
    .clear_way            (clear_way),
    .disable_valid        (disable_valid),
    .disable_chid         (disable_chid),
    .bcast_valid          (bcast_valid),
    .bcast_chid           (bcast_chid),
    .leave_valid          (leave_valid),
    .leave_clear_runnable (leave_clear_runnable),
    .evict                (evict),
    .waiting_work         (waiting_work),
    .slot_busy            (slot_busy),
    .load_valid           (load_valid),
    .load_slot            (load_slot),
    .load_chid            (load_chid),
    .load_satisfied       (load_satisfied),
    .hold_valid           (hold_valid),
    .hold_chid            (hold_chid),
    .hold_ready           (hold_ready),
    .hold_resident        (hold_resident),
    .ctrl_valid           (ctrl_valid),
    .ctrl_chid            (ctrl_chid),
    .ctrl_enable          (ctrl_enable),
    .ctrl_priority        (ctrl_priority),
    .ctrl_done            (ctrl_done),
    .kick_valid           (kick_valid),
    .kick_chid            (kick_chid),
    .status_chid          (status_chid),
    .status_bits          (status_bits)
  );

  // PARKED ENTRIES
  vh_park u_park (
    .clk           (clk),
    .reset         (reset),
    .release_valid (release_valid),
    .release_addr  (release_addr),
    .release_value (release_value),
    .park_valid    (park_valid),
    .park_chid     (park_chid),
    .park_addr     (park_addr),
    .park_target   (park_target),
    .park_geq      (park_geq),
    .disable_valid (disable_valid),
    .disable_chid  (disable_chid),
    .fill_valid    (fill_valid),
    .fill_slot     (fill_slot),
    .fill_chid     (fill_chid),
    .take_valid    (take_valid),
    .take_addr     (take_addr),
    .take_target   (take_target),
    .take_geq      (take_geq),
    .take_seen     (take_seen)
  );

  // CHANNEL STATE
  vh_chst u_chst (
    .clk            (clk),
    .reset          (reset),
    .load_valid     (load_valid),
    .load_slot      (load_slot),
    .load_chid      (load_chid),
    .load_satisfied (load_satisfied),
    .fill_valid     (fill_valid),
    .fill_slot      (fill_slot),
    .fill_chid      (fill_chid),
    .fill_get       (fill_get),
    .fill_put       (fill_put),
    .fill_base      (fill_base),
    .fill_limit     (fill_limit),
    .fill_slice     (fill_slice),
    .fill_satisfied (fill_satisfied),
    .save_req       (save_req),
    .save_chid      (save_chid),
    .save_get       (save_get),
    .save_limit     (save_limit),
    .save_slice     (save_slice),
    .save_ack       (save_ack),
    .dbq_valid      (dbq_valid),
    .dbq_ready      (dbq_ready),
    .dbq_chid       (dbq_chid),
    .dbq_put        (dbq_put),
    .bcast_valid    (bcast_valid),
    .bcast_chid     (bcast_chid),
    .bcast_put      (bcast_put),
    .cs_req         (cs_req),
    .cs_write       (cs_write),
    .cs_chid        (cs_chid),
    .cs_hi          (cs_hi),
    .cs_wdata       (cs_wdata),
    .cs_wmask       (cs_wmask),
    .cs_done        (cs_done),
    .cs_rdata       (cs_rdata)
  );

  // DOORBELL
  vh_db u_db (
    .clk       (clk),
    .reset     (reset),
    .db_valid  (db_valid),
    .db_ready  (db_ready),
    .db_chid   (db_chid),
    .db_put    (db_put),
    .dbq_valid (dbq_valid),
    .dbq_ready (dbq_ready),
    .dbq_chid  (dbq_chid),
    .dbq_put   (dbq_put)
  );

  // REGISTER PORT
  vh_regs u_regs (
    .clk           (clk),
    .reset         (reset),
    .regclk        (regclk),
    .reg_reset     (reg_reset),
    .reg_req       (reg_req),
    .reg_wr        (reg_wr),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_err       (reg_err),
    .slot_busy     (slot_busy),
    .hold_valid    (hold_valid),
    .hold_chid     (hold_chid),
    .hold_ready    (hold_ready),
    .hold_resident (hold_resident),
    .ctrl_valid    (ctrl_valid),
    .ctrl_chid     (ctrl_chid),
    .ctrl_enable   (ctrl_enable),
    .ctrl_priority (ctrl_priority),
    .ctrl_done     (ctrl_done),
    .kick_valid    (kick_valid),
    .kick_chid     (kick_chid),
    .status_chid   (status_chid),
    .status_bits   (status_bits),
    .cs_req        (cs_req),
    .cs_write      (cs_write),
    .cs_chid       (cs_chid),
    .cs_hi         (cs_hi),
    .cs_wdata      (cs_wdata),
    .cs_wmask      (cs_wmask),
    .cs_done       (cs_done),
    .cs_rdata      (cs_rdata),
    .dbg_req       (dbg_req),
    .dbg_set       (dbg_set),
    .dbg_way       (dbg_way),
    .dbg_ack       (dbg_ack),
    .dbg_entry     (dbg_entry),
    .dbg_valid     (dbg_valid),
    .dbg_parked    (dbg_parked)
  );

  // HUB
  vh_hub u_hub (
    .clk           (clk),
    .reset         (reset),
    .req_valid     (req_valid),
    .req_addr      (req_addr),
    .req_tag       (req_tag),
    .req_grant     (req_grant),
    .hub_req_valid (hub_req_valid),
    .hub_req_ready (hub_req_ready),
    .hub_req_addr  (hub_req_addr),
    .hub_req_tag   (hub_req_tag),
    .hub_rsp_valid (hub_rsp_valid),
    .hub_rsp_tag   (hub_rsp_tag),
    .hub_rsp_data  (hub_rsp_data),
    .rsp_valid     (rsp_valid),
    .rsp_tag       (rsp_tag),
    .rsp_data      (rsp_data)
  );

  // SLOTS AND THEIR FIFOS
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    vh_slot #(
      .SLOT (s)
    ) u_slot (
      .clk                  (clk),
      .reset                (reset),
      .scan_en              (scan_en),
      .fill_valid           (fill_valid),
      .fill_slot            (fill_slot),
      .fill_chid            (fill_chid),
      .fill_get             (fill_get),
      .fill_put             (fill_put),
      .fill_base            (fill_base),
      .fill_limit           (fill_limit),
      .fill_slice           (fill_slice),
      .fill_satisfied       (fill_satisfied),
      .fill_parked          (take_valid),
      .fill_parked_addr     (take_addr),
      .fill_parked_target   (take_target),
      .fill_parked_geq      (take_geq),
      .park_seen            (take_seen[s]),
      .bcast_valid          (bcast_valid),
      .bcast_chid           (bcast_chid),
      .bcast_put            (bcast_put),
      .evict                (evict[s]),
      .waiting_work         (waiting_work),
      .leave_valid          (leave_valid[s]),
      .leave_clear_runnable (leave_clear_runnable[s]),
      .save_req             (save_req[s]),
      .save_chid            (save_chid[s]),
      .save_get             (save_get[s]),
      .save_limit           (save_limit[s]),
      .save_slice           (save_slice[s]),
      .save_ack             (save_ack[s]),
      .req_valid            (req_valid[s]),
      .req_addr             (req_addr[s]),
      .req_tag              (req_tag[s]),
      .req_grant            (req_grant[s]),
      .rsp_valid            (rsp_valid),
      .rsp_tag              (rsp_tag),
      .rsp_data             (rsp_data),
      .release_valid        (release_valid),
      .release_addr         (release_addr),
      .release_value        (release_value),
      .ins_req              (ins_req[s]),
      .ins_chid             (ins_chid[s]),
      .ins_addr             (ins_addr[s]),
      .ins_target           (ins_target[s]),
      .ins_geq              (ins_geq[s]),
      .ins_seen             (ins_seen[s]),
      .ins_done             (ins_done[s]),
      .ins_park             (ins_park[s]),
      .ins_cancel           (ins_cancel[s]),
      .fifo_wen             (fifo_wen[s]),
      .fifo_waddr           (fifo_waddr[s]),
      .fifo_wdata           (fifo_wdata[s]),
      .fifo_pop             (fifo_pop[s])
    );

    vh_fifo_ram u_fifo (
      .clk   (clk),
      .wen   (fifo_wen[s]),
      .waddr (fifo_waddr[s]),
      .wdata (fifo_wdata[s]),
      .ren   (fifo_ren[s]),
      .raddr (fifo_raddr[s]),
      .rdata (fifo_rdata[s])
    );
  end

  // DISPATCH
  vh_disp u_disp (
    .clk        (clk),
    .reset      (reset),
    .fifo_push  (fifo_wen),
    .fifo_ren   (fifo_ren),
    .fifo_raddr (fifo_raddr),
    .fifo_rdata (fifo_rdata),
    .fifo_pop   (fifo_pop),
    .disp_valid (disp_valid),
    .disp_ready (disp_ready),
    .disp_data  (disp_data)
  );

endmodule
