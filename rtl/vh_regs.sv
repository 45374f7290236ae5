// Register port: request/acknowledge crossing from regclk and the register map on clk.
module vh_regs
  import vh_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             regclk,
  input  logic             reg_reset,

  // REGISTER PORT
  input  logic             reg_req,
  input  logic             reg_wr,
  input  logic [15:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,
  output logic             reg_err,

  // SCHEDULER
  input  logic [SLOTS-1:0] slot_busy,
  output logic             hold_valid,
  output logic [8:0]       hold_chid,
  input  logic             hold_ready,
  input  logic             hold_resident,
  output logic             ctrl_valid,
  output logic [8:0]       ctrl_chid,
  output logic             ctrl_enable,
  output logic [1:0]       ctrl_priority,
  input  logic             ctrl_done,
  output logic             kick_valid,
  output logic [8:0]       kick_chid,
  output logic [8:0]       status_chid,
  input  logic [7:0]       status_bits,

  // CHANNEL STATE
  output logic             cs_req,
  output logic             cs_write,
  output logic [8:0]       cs_chid,
  output logic             cs_hi,
  output logic [63:0]      cs_wdata,
  output logic [63:0]      cs_wmask,
  input  logic             cs_done,
  input  logic [127:0]     cs_rdata,

  // WATCH DEBUG READS
  output logic             dbg_req,
  output logic [7:0]       dbg_set,
  output logic [1:0]       dbg_way,
  input  logic             dbg_ack,
  input  logic [127:0]     dbg_entry,
  input  logic             dbg_valid,
  input  logic             dbg_parked
);

  localparam logic [31:0] ID = 32'h5648_0100 | 32'(SLOTS);

  // REGCLK: PORT FLOPS
  // Address and data load only while no request is open, so they stay still while clk samples them
  logic        port_req;
  logic        port_wr;
  logic [15:2] port_addr;
  logic [31:0] port_wdata;

  always_ff @(posedge regclk) begin
    if (reg_reset) begin
      port_req <= 1'b0;
    end else begin
      port_req <= reg_req;
    end
  end

  always_ff @(posedge regclk) begin
    if (!port_req) begin
      port_wr <= reg_wr;
      port_addr <= reg_addr[15:2];
      port_wdata <= reg_wdata;
    end
  end

  // CROSSING INTO CLK
  logic request_seen;

  vh_sync2 u_sync_request (
    .clk (clk),
    .d   (port_req),
    .q   (request_seen)
  );

  // CLK: ACCESS STATE
  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    HOLD,
    CHANNEL,
    CONTROL,
    WATCH,
    DONE
  } state_t;

  state_t      state;
  logic        done;            // result held until the request falls
  logic [31:0] result_data;
  logic        result_err;
  logic        access_wr;
  logic [15:2] access_addr;
  logic [31:0] access_wdata;
  logic [8:0]  channel_select;
  logic [9:0]  watch_select;

  // The held request is sampled only when its synchronised request is seen
  always_ff @(posedge clk) begin
    if (state == IDLE && request_seen) begin
      access_wr <= port_wr;
      access_addr <= port_addr;
      access_wdata <= port_wdata;
    end
  end

  // DECODE
  typedef enum logic [3:0] {
    KIND_NONE,
    KIND_ID,
    KIND_STATUS,
    KIND_CH_SEL,
    KIND_STATE,
    KIND_CTRL,
    KIND_CH_STATUS,
    KIND_KICK,
    KIND_WATCH_SEL,
    KIND_WATCH_DATA,
    KIND_WATCH_STATUS
  } kind_t;

  kind_t       kind;
  logic        read_only;
  logic        field_hi;
  logic [63:0] field_mask;
  logic [63:0] field_wdata;
  logic [31:0] field_rdata;
  logic [31:0] watch_word;

  // Channel-state fields: lo is {GET, limit, slice}, hi is {base[47:8], PUT}
  always_comb begin
    kind = KIND_NONE;
    read_only = 1'b0;
    field_hi = 1'b0;
    field_mask = '0;
    field_wdata = '0;
    field_rdata = '0;
    case (access_addr)
      14'h0000: begin
        kind = KIND_ID;
        read_only = 1'b1;
      end
      14'h0001: begin
        kind = KIND_STATUS;
        read_only = 1'b1;
      end
      14'h0004: kind = KIND_CH_SEL;
      14'h0005: begin
        kind = KIND_STATE;
        field_mask = {24'hFF_FFFF, 40'h0};
        field_wdata = {access_wdata[23:0], 40'h0};
        field_rdata = {8'h0, cs_rdata[63:40]};
      end
      14'h0006: begin
        kind = KIND_STATE;
        field_hi = 1'b1;
        field_mask = {40'h0, 24'hFF_FFFF};
        field_wdata = {40'h0, access_wdata[23:0]};
        field_rdata = {8'h0, cs_rdata[87:64]};
      end
      14'h0007: begin
        kind = KIND_STATE;
        field_hi = 1'b1;
        field_mask = {8'h0, 32'hFFFF_FFFF, 24'h0};
        field_wdata = {8'h0, access_wdata, 24'h0};
        field_rdata = cs_rdata[119:88];
      end
      14'h0008: begin
        kind = KIND_STATE;
        field_hi = 1'b1;
        field_mask = {8'hFF, 56'h0};
        field_wdata = {access_wdata[7:0], 56'h0};
        field_rdata = {24'h0, cs_rdata[127:120]};
      end
      14'h0009: begin
        kind = KIND_STATE;
        field_mask = {24'h0, 24'hFF_FFFF, 16'h0};
        field_wdata = {24'h0, access_wdata[23:0], 16'h0};
        field_rdata = {8'h0, cs_rdata[39:16]};
      end
      14'h000A: begin
        kind = KIND_STATE;
        field_mask = {48'h0, 16'hFFFF};
        field_wdata = {48'h0, access_wdata[15:0]};
        field_rdata = {16'h0, cs_rdata[15:0]};
      end
      14'h000B: kind = KIND_CTRL;
      14'h000C: begin
        kind = KIND_CH_STATUS;
        read_only = 1'b1;
      end
      14'h000D: kind = KIND_KICK;
      14'h0010: kind = KIND_WATCH_SEL;
      14'h0011, 14'h0012, 14'h0013, 14'h0014: begin
        kind = KIND_WATCH_DATA;
        read_only = 1'b1;
      end
      14'h0015: begin
        kind = KIND_WATCH_STATUS;
        read_only = 1'b1;
      end
      default: kind = KIND_NONE;
    endcase
  end

  // WATCH_DATA0 at 0x44 holds entry bits 31:0
  always_comb begin
    case (access_addr[6:2])
      5'h11: watch_word = dbg_entry[31:0];
      5'h12: watch_word = dbg_entry[63:32];
      5'h13: watch_word = dbg_entry[95:64];
      5'h14: watch_word = dbg_entry[127:96];
      default: watch_word = {30'h0, dbg_parked, dbg_valid};
    endcase
  end

  // ACCESS SEQUENCE
  always_ff @(posedge clk) begin
    cs_req <= 1'b0;
    ctrl_valid <= 1'b0;
    kick_valid <= 1'b0;
    if (reset) begin
      state <= IDLE;
      done <= 1'b0;
      hold_valid <= 1'b0;
      dbg_req <= 1'b0;
      channel_select <= '0;
      watch_select <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (request_seen) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          result_data <= '0;
          result_err <= 1'b0;
          state <= DONE;
          done <= 1'b1;
          if (kind == KIND_NONE || (access_wr && read_only) || (!access_wr && kind == KIND_KICK)) begin
            result_err <= 1'b1;
          end else begin
            case (kind)
              KIND_ID: begin
                result_data <= ID;
              end
              KIND_STATUS: begin
                result_data <= 32'(slot_busy);
              end
              KIND_CH_SEL: begin
                if (access_wr) begin
                  channel_select <= access_wdata[8:0];
                end else begin
                  result_data <= 32'(channel_select);
                end
              end
              KIND_WATCH_SEL: begin
                if (access_wr) begin
                  watch_select <= access_wdata[9:0];
                end else begin
                  result_data <= 32'(watch_select);
                end
              end
              KIND_KICK: begin
                kick_valid <= access_wdata[0];
              end
              KIND_STATE: begin
                state <= access_wr ? HOLD : CHANNEL;
                done <= 1'b0;
                hold_valid <= access_wr;
                cs_req <= !access_wr;
              end
              // status_bits lag status_chid by two cycles. CH_SEL changed at least four cycles ago,
              // because every access passes the request synchroniser twice.
              KIND_CTRL: begin
                if (access_wr) begin
                  state <= CONTROL;
                  done <= 1'b0;
                  ctrl_valid <= 1'b1;
                end else begin
                  result_data <= {29'h0, status_bits[7:5]};
                end
              end
              KIND_CH_STATUS: begin
                result_data <= {24'h0, status_bits};
              end
              default: begin
                state <= WATCH;
                done <= 1'b0;
                dbg_req <= 1'b1;
              end
            endcase
          end
        end

        // A resident channel's write is refused. Otherwise the hold stays until the write is in the bank.
        HOLD: begin
          if (hold_ready) begin
            if (hold_resident) begin
              result_err <= 1'b1;
              hold_valid <= 1'b0;
              state <= DONE;
              done <= 1'b1;
            end else begin
              cs_req <= 1'b1;
              state <= CHANNEL;
            end
          end
        end

        CHANNEL: begin
          if (cs_done) begin
            hold_valid <= 1'b0;
            if (!access_wr) begin
              result_data <= field_rdata;
            end
            state <= DONE;
            done <= 1'b1;
          end
        end

        CONTROL: begin
          if (ctrl_done) begin
            state <= DONE;
            done <= 1'b1;
          end
        end

        WATCH: begin
          if (dbg_ack) begin
            dbg_req <= 1'b0;
            result_data <= watch_word;
            state <= DONE;
            done <= 1'b1;
          end
        end

        DONE: begin
          if (!request_seen) begin
            state <= IDLE;
            done <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
          done <= 1'b0;
        end
      endcase
    end
  end

  // SCHEDULER AND CHANNEL-STATE REQUESTS
  assign hold_chid = channel_select;
  assign ctrl_chid = channel_select;
  assign ctrl_enable = access_wdata[0];
  assign ctrl_priority = access_wdata[2:1];
  assign kick_chid = channel_select;
  assign status_chid = channel_select;
  assign cs_write = access_wr;
  assign cs_chid = channel_select;
  assign cs_hi = field_hi;
  assign cs_wdata = field_wdata;
  assign cs_wmask = field_mask;
  assign dbg_set = watch_select[7:0];
  assign dbg_way = watch_select[9:8];

  // CROSSING BACK INTO REGCLK
  logic done_seen;

  vh_sync2 u_sync_done (
    .clk (regclk),
    .d   (done),
    .q   (done_seen)
  );

  // The result is sampled when the synchronised done rises, and ack falls once done has fallen
  logic        ack_flop;
  logic [31:0] rdata_flop;
  logic        err_flop;

  always_ff @(posedge regclk) begin
    if (reg_reset) begin
      ack_flop <= 1'b0;
      rdata_flop <= '0;
      err_flop <= 1'b0;
    end else if (done_seen && !ack_flop) begin
      ack_flop <= 1'b1;
      rdata_flop <= result_data;
      err_flop <= result_err;
    end else if (!done_seen) begin
      ack_flop <= 1'b0;
      rdata_flop <= '0;
      err_flop <= 1'b0;
    end
  end

  // Outputs are 0 from the first cycle of the domain's reset
  assign reg_ack = ack_flop && !reg_reset;
  assign reg_rdata = reg_reset ? 32'd0 : rdata_flop;
  assign reg_err = err_flop && !reg_reset;

endmodule
