module gce_pix_config
  import gce_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // from the ring domain
  input  logic                   ring_hold,
  input  config_t                staging,
  input  logic                   commit_req,
  output logic                   commit_ack,
  input  logic                   access_req,
  input  logic [13:0]            access_addr,
  input  logic [2:0]             access_go,
  input  logic [31:0]            access_wdata,
  output logic                   access_ack,
  output logic [31:0]            access_rdata,
  output logic                   access_refused,

  // status to the ring domain
  output logic                   late_sof_toggle,
  output logic                   frame_skipped_toggle,
  output logic                   swap_toggle,
  output logic                   status_solver_busy,
  output logic                   status_table_ready,
  output logic                   status_frame_counted,
  output logic                   status_hist_held,

  // commit to the pixel path and histogram
  output logic                   commit_ready,
  output config_t                commit_config,
  input  logic                   commit_taken,
  input  logic                   commit_done,

  // parameter table access
  output logic                   tab_req,
  output logic                   tab_write,
  output logic [1:0]             tab_param,
  output logic                   tab_bank,
  output logic [SECTOR_BITS-1:0] tab_sector,
  output logic [PARAM_BITS-1:0]  tab_wdata,
  input  logic                   tab_done,
  input  logic [PARAM_BITS-1:0]  tab_rdata,
  input  logic                   table_swap,

  // histogram access and solver
  output logic                   hist_req,
  output logic                   hist_write,
  output logic [SECTOR_BITS-1:0] hist_req_sector,
  output logic [5:0]             hist_bin,
  output logic [COUNT_BITS-1:0]  hist_wdata,
  input  logic                   hist_done,
  input  logic [COUNT_BITS-1:0]  hist_rdata,
  input  logic                   hist_busy,
  output logic                   load_start,
  input  logic                   solver_enable,
  input  logic                   solver_busy,
  input  logic                   table_ready,
  input  logic                   frame_counted,
  input  logic                   frame_busy,
  input  logic                   hist_held,
  input  logic                   late_sof,
  input  logic                   frame_skipped
);

  localparam logic [1:0] TARGET_TABLE = 2'd0;
  localparam logic [1:0] TARGET_HIST = 2'd1;
  localparam logic [1:0] TARGET_LOAD = 2'd2;

  // ring-domain inputs
  logic hold;
  logic commit_req_synced;
  logic access_req_synced;
  logic awaiting_hold;
  logic blocked;

  gce_sync hold_sync (
    .clk(clk),
    .d(ring_hold),
    .q(hold)
  );

  gce_sync commit_req_sync (
    .clk(clk),
    .d(commit_req),
    .q(commit_req_synced)
  );

  gce_sync access_req_sync (
    .clk(clk),
    .d(access_req),
    .q(access_req_synced)
  );

  // A pixel reset ends before the hold that it causes arrives here. Requests are ignored until then,
  // because the ring end drops whatever it sent before the hold.
  always_ff @(posedge clk) begin
    if (rst) begin
      awaiting_hold <= 1'b1;
    end else if (hold) begin
      awaiting_hold <= 1'b0;
    end
  end

  assign blocked = rst | hold | awaiting_hold;

  // commit: capture, wait for the SOF, wait for the flag to leave
  logic commit_seen;
  logic capture;
  logic snapshot_clk;

  assign capture = !blocked & (commit_req_synced != commit_seen);

  gce_clock_gate snapshot_gate (
    .clk(clk),
    .enable(capture),
    .scan_en(scan_en),
    .rst(1'b0),
    .gated_clk(snapshot_clk)
  );

  // no reset: the snapshot is read only after a capture
  always_ff @(posedge snapshot_clk) begin
    commit_config <= staging;
  end

  always_ff @(posedge clk) begin
    if (blocked) begin
      commit_ready <= 1'b0;
    end else if (capture) begin
      commit_ready <= 1'b1;
    end else if (commit_taken) begin
      commit_ready <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hold) begin
      commit_seen <= 1'b0;
      commit_ack <= 1'b0;
    end else begin
      if (capture) begin
        commit_seen <= commit_req_synced;
      end
      if (commit_done) begin
        commit_ack <= commit_seen;
      end
    end
  end

  // access: capture, check, run, acknowledge
  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    TABLE,
    HIST,
    FINISH
  } access_state_t;

  access_state_t state;
  logic access_seen;
  logic start;
  logic access_clk;
  logic [13:0] addr;
  logic [2:0] go;
  logic [31:0] wdata;
  logic write;
  logic [1:0] target;
  logic [4:0] sector_field;
  logic [SECTOR_BITS-1:0] sector;
  logic [1:0] param;
  logic bank;
  logic bad_sector;
  logic table_locked;
  logic refuse;
  logic proceed;
  logic cancel;
  logic result_clk;
  logic result_load;
  logic [31:0] result;

  assign start = !blocked & (state == IDLE) & (access_req_synced != access_seen);

  gce_clock_gate access_gate (
    .clk(clk),
    .enable(start),
    .scan_en(scan_en),
    .rst(1'b0),
    .gated_clk(access_clk)
  );

  // no reset: read only in the states after a start
  always_ff @(posedge access_clk) begin
    addr <= access_addr;
    go <= access_go;
    wdata <= access_wdata;
  end

  assign write = go[0];
  assign target = go[2:1];
  // The sector field keeps 5 bits at every SECTORS. The whole field is compared, so a sector number past the
  // last one is refused rather than taken modulo the decoded width.
  assign sector_field = addr[4:0];
  assign sector = sector_field[SECTOR_BITS-1:0];
  assign param = addr[12:11];
  assign bank = addr[13];
  assign bad_sector = ({1'b0, sector_field} >= 6'(SECTORS));
  // a counted frame that has ended is solved with its own enable, whatever the active copy says
  assign table_locked = solver_enable | solver_busy | (frame_busy & !frame_counted);

  always_comb begin
    case (target)
      TARGET_TABLE: refuse = bad_sector | (param == 2'd3) | (write & (bank | table_locked));
      TARGET_HIST: refuse = bad_sector;
      TARGET_LOAD: refuse = solver_enable;
      default: refuse = 1'b1;
    endcase
  end

  // The hold cancels an access that has not reached a port. One that has is at most six cycles from done.
  assign proceed = (state == CHECK) & !blocked;
  assign cancel = ((state == CHECK) & blocked) | ((state == HIST) & blocked & !hist_busy & !hist_done);

  always_ff @(posedge clk) begin
    if (rst | cancel) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: if (start) state <= CHECK;
        CHECK: begin
          if (refuse | (target == TARGET_LOAD)) begin
            state <= FINISH;
          end else if (target == TARGET_TABLE) begin
            state <= TABLE;
          end else begin
            state <= HIST;
          end
        end
        TABLE: if (tab_done) state <= FINISH;
        HIST: if (hist_done) state <= FINISH;
        default: state <= IDLE;
      endcase
    end
  end

  // requests to the table, the histogram and the solver
  always_ff @(posedge clk) begin
    if (rst) begin
      tab_req <= 1'b0;
      hist_req <= 1'b0;
      load_start <= 1'b0;
    end else begin
      tab_req <= proceed & !refuse & (target == TARGET_TABLE);
      load_start <= proceed & !refuse & (target == TARGET_LOAD);
      if (proceed & !refuse & (target == TARGET_HIST)) begin
        hist_req <= 1'b1;
      end else if (hist_done | cancel) begin
        hist_req <= 1'b0;
      end
    end
  end

  assign tab_write = write;
  assign tab_param = param;
  assign tab_bank = bank;
  assign tab_sector = sector;
  assign tab_wdata = wdata[PARAM_BITS-1:0];
  assign hist_write = write;
  assign hist_req_sector = sector;
  assign hist_bin = addr[10:5];
  assign hist_wdata = wdata;

  // result held for the ring domain, qualified by the acknowledge
  assign result_load = (proceed & (refuse | (target == TARGET_LOAD)))
                     | ((state == TABLE) & tab_done)
                     | ((state == HIST) & hist_done);

  always_comb begin
    result = '0;
    if (state == TABLE) begin
      result = {{(32 - PARAM_BITS){1'b0}}, tab_rdata};
    end else if ((state == HIST) & !write) begin
      result = hist_rdata;
    end
    if (write) begin
      result = '0;
    end
  end

  gce_clock_gate result_gate (
    .clk(clk),
    .enable(result_load),
    .scan_en(scan_en),
    .rst(1'b0),
    .gated_clk(result_clk)
  );

  // no reset: read only after the acknowledge that follows a load
  always_ff @(posedge result_clk) begin
    access_rdata <= result;
    access_refused <= (state == CHECK) & refuse;
  end

  always_ff @(posedge clk) begin
    if (hold) begin
      access_seen <= 1'b0;
      access_ack <= 1'b0;
    end else begin
      if (start) begin
        access_seen <= access_req_synced;
      end
      if (state == FINISH) begin
        access_ack <= access_seen;
      end
    end
  end

  // status: events as toggles, levels registered before their synchronizers
  always_ff @(posedge clk) begin
    if (hold) begin
      late_sof_toggle <= 1'b0;
      frame_skipped_toggle <= 1'b0;
      swap_toggle <= 1'b0;
    end else begin
      late_sof_toggle <= late_sof_toggle ^ late_sof;
      frame_skipped_toggle <= frame_skipped_toggle ^ frame_skipped;
      swap_toggle <= swap_toggle ^ table_swap;
    end
  end

  always_ff @(posedge clk) begin
    status_solver_busy <= solver_busy;
    status_table_ready <= table_ready;
    status_frame_counted <= frame_counted;
    status_hist_held <= hist_held;
  end

endmodule
