// AHB-Lite register port

module ce_regs (
  input  logic             hclk,
  input  logic             rst_n,
  input  logic             rst_pin_n,
  input  logic             scan_en,

  // AHB-Lite pins
  input  logic             hsel,
  input  logic             hwrite,
  input  logic             hready,
  input  logic [1:0]       htrans,
  input  logic [2:0]       hsize,
  input  logic [11:0]      haddr,
  input  logic [31:0]      hwdata,
  output logic [31:0]      hrdata,
  output logic             hreadyout,
  output logic             hresp,
  output logic             irq,

  // Core reset, asserted asynchronously
  input  logic             core_rst_n,

  // Crossings into the core
  output logic             start_request,
  output logic [31:0]      start_seed,
  output logic [1:0]       start_enable,
  input  logic             start_acknowledge,
  input  logic             start_lost,
  output logic             abort_request,
  input  logic             abort_acknowledge,
  input  logic             abort_lost,
  output logic             snapshot_request,
  input  logic             snapshot_acknowledge,
  input  logic             snapshot_lost,

  // Status copy from the core, stable while the snapshot is acknowledged
  input  logic [13:0]      snap_status,
  input  logic [31:0]      snap_rec_in,
  input  logic [31:0]      snap_rec_drop,
  input  logic [31:0]      snap_rec_out,
  input  logic [31:0]      snap_rec_unres,
  input  logic [31:0]      snap_job_cycles,
  input  logic [7:0][15:0] snap_stalls,
  input  logic [63:0]      snap_bist_fail
);

  localparam logic [31:0] ID_VALUE = 32'h4E43_4501;

  // Word addresses
  localparam logic [9:0] ADDR_ID         = 10'h000;
  localparam logic [9:0] ADDR_CTRL       = 10'h001;
  localparam logic [9:0] ADDR_CMD        = 10'h002;
  localparam logic [9:0] ADDR_STATUS     = 10'h003;
  localparam logic [9:0] ADDR_SEED       = 10'h004;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h005;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h006;
  localparam logic [9:0] ADDR_REC_IN     = 10'h008;
  localparam logic [9:0] ADDR_REC_DROP   = 10'h009;
  localparam logic [9:0] ADDR_REC_OUT    = 10'h00A;
  localparam logic [9:0] ADDR_REC_UNRES  = 10'h00B;
  localparam logic [9:0] ADDR_JOB_CYCLES = 10'h00C;
  localparam logic [9:0] ADDR_BIST_FAIL0 = 10'h010;
  localparam logic [9:0] ADDR_BIST_FAIL1 = 10'h011;
  localparam logic [9:0] ADDR_STALLS01   = 10'h014;
  localparam logic [9:0] ADDR_STALLS23   = 10'h015;
  localparam logic [9:0] ADDR_STALLS45   = 10'h016;
  localparam logic [9:0] ADDR_STALLS67   = 10'h017;

  // START progress: waiting for the answer, then for a status copy taken
  // after the answer, so that busy never drops between the two
  typedef enum logic [1:0] {
    START_NONE,
    START_WAIT_ANSWER,
    START_WAIT_LAUNCH,
    START_WAIT_COPY
  } start_state_t;

  typedef enum logic [1:0] {
    RESPONSE_OKAY,
    RESPONSE_ERROR_FIRST,
    RESPONSE_ERROR_SECOND
  } response_t;

  logic            unused;
  logic            core_reset;
  logic            transfer;
  logic            transfer_error;
  logic            take;
  logic            held;
  logic            answer;
  logic            answer_error;
  logic            answer_read;
  logic            data_valid;
  logic            data_write;
  logic            data_error;
  logic [9:0]      data_address;
  logic            write_now;
  response_t       response;
  logic            ready;
  logic            read_wait;
  logic            awake;

  // Registers
  logic [1:0]      ctrl;
  logic [31:1]     seed;
  logic [1:0]      irq_status;
  logic [1:0]      irq_enable;
  logic            start_lost_flag;
  start_state_t    start_state;
  logic            abort_pending;
  logic            start_pending;

  // Status copies
  logic [12:0]     copy_status;
  logic [31:0]     copy_rec_in;
  logic [31:0]     copy_rec_drop;
  logic [31:0]     copy_rec_out;
  logic [31:0]     copy_rec_unres;
  logic [31:0]     copy_job_cycles;
  logic [7:0][15:0] copy_stalls;
  logic [63:0]     copy_bist_fail;
  logic            primed;
  logic            core_clear;
  logic            copy_clk;
  logic [2:0]      snapshot_wait;

  // Handshake senders
  logic            start_send;
  logic            start_idle;
  logic            start_done;
  logic            start_done_lost;
  logic            abort_send;
  logic            abort_idle;
  logic            snapshot_send;
  logic            snapshot_idle;
  logic            snapshot_capture;
  logic            snapshot_done;

  // Write effects of the data phase
  logic            write_ctrl;
  logic            write_cmd;
  logic            write_seed;
  logic            write_irq_status;
  logic            write_irq_enable;
  logic            start_write;
  logic [1:0]      ctrl_next;
  logic [31:1]     seed_next;
  logic [1:0]      irq_enable_next;
  logic [1:0]      irq_status_next;
  logic [1:0]      irq_event;
  logic            copy_new;
  logic            busy;
  logic [31:0]     status_value;
  logic [31:0]     read_value;

  ce_sync u_sync_core_reset (
    .clk (hclk),
    .d   (!core_rst_n),
    .q   (core_reset)
  );

  // Only word transfers are served, and SEQ and NONSEQ are treated alike
  assign unused = ^{htrans[0], haddr[1:0]};

  // Address phase
  assign transfer       = hsel && hready && htrans[1];
  assign transfer_error = hsize != 3'b010 || (hwrite && haddr[11:2] == ADDR_CMD && core_reset);
  assign take           = transfer && response != RESPONSE_ERROR_FIRST && !read_wait && !held;

  // Hold a transfer taken while the response logic was still in reset in its
  // data phase, and answer it once that logic has left reset
  assign held         = data_valid && !awake;
  assign answer       = take || held;
  assign answer_error = held ? data_error : transfer_error;
  assign answer_read  = held ? !data_write : !hwrite;

  // Data phase writes
  assign write_now        = data_valid && data_write && awake;
  assign write_ctrl       = write_now && data_address == ADDR_CTRL;
  assign write_cmd        = write_now && data_address == ADDR_CMD;
  assign write_seed       = write_now && data_address == ADDR_SEED;
  assign write_irq_status = write_now && data_address == ADDR_IRQ_STATUS;
  assign write_irq_enable = write_now && data_address == ADDR_IRQ_ENABLE;

  // A START written while the last one is unanswered waits for that answer,
  // and an ABORT waits for every START written before it. START wins a tie.
  assign start_write = write_cmd && hwdata[0];
  assign start_send  = (start_write || start_pending) && start_idle && start_state != START_WAIT_ANSWER;
  assign abort_send  = abort_pending && abort_idle && start_state != START_WAIT_ANSWER && !start_pending;

  assign ctrl_next       = write_ctrl ? hwdata[1:0] : ctrl;
  assign seed_next       = write_seed ? hwdata[31:1] : seed;
  assign irq_enable_next = write_irq_enable ? hwdata[1:0] : irq_enable;

  // Restart all that the port takes from the core in a core reset. A core
  // that has not yet been reset answers at random, and the snapshot channel
  // would otherwise carry that into the copies and IRQ_STATUS past the reset.
  assign core_clear = !rst_n || core_reset;

  // Raise an event when a copy shows a new count of job ends or of BIST
  // runs. The first copy after this port's reset, and the first that the
  // core takes after its own reset (marked in bit 13, since this port may
  // not have seen that reset with hclk stopped), only prime the comparison.
  assign copy_new     = snapshot_capture && !snapshot_lost && primed && !snap_status[13];
  assign irq_event[0] = copy_new && snap_status[12:11] != copy_status[12:11];
  assign irq_event[1] = copy_new && snap_status[10:9] != copy_status[10:9];
  assign irq_status_next = core_clear ? 2'b00 : (irq_status & ~(write_irq_status ? hwdata[1:0] : 2'b00)) | irq_event;

  // Leave the unused handshake outputs open. The START and ABORT answers
  // carry no data, and an ABORT lost to a core reset needs no record.
  /* verilator lint_off PINCONNECTEMPTY */
  ce_req_send u_send_start (
    .clk         (hclk),
    .rst_n       (rst_n),
    .send        (start_send),
    .acknowledge (start_acknowledge),
    .lost        (start_lost),
    .request     (start_request),
    .idle        (start_idle),
    .capture     (),
    .done        (start_done),
    .done_lost   (start_done_lost)
  );

  ce_req_send u_send_abort (
    .clk         (hclk),
    .rst_n       (rst_n),
    .send        (abort_send),
    .acknowledge (abort_acknowledge),
    .lost        (abort_lost),
    .request     (abort_request),
    .idle        (abort_idle),
    .capture     (),
    .done        (),
    .done_lost   ()
  );

  ce_req_send u_send_snapshot (
    .clk         (hclk),
    .rst_n       (!core_clear),
    .send        (snapshot_send),
    .acknowledge (snapshot_acknowledge),
    .lost        (snapshot_lost),
    .request     (snapshot_request),
    .idle        (snapshot_idle),
    .capture     (snapshot_capture),
    .done        (snapshot_done),
    .done_lost   ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign snapshot_send = snapshot_idle && snapshot_wait == 3'd0;

  // The START payload has no reset, so it stays stable through a reset of
  // this port while the core may still be taking it
  always_ff @(posedge hclk) begin
    if (start_send) begin
      start_seed   <= {seed, 1'b1};
      start_enable <= ctrl;
    end
  end

  // Registers and crossings
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      ctrl            <= 2'b11;
      seed            <= 31'h4F1B_BCDC;
      irq_status      <= 2'b00;
      irq_enable      <= 2'b00;
      start_lost_flag <= 1'b0;
      start_state     <= START_NONE;
      abort_pending   <= 1'b0;
      start_pending   <= 1'b0;
      irq             <= 1'b0;
    end else begin
      ctrl       <= ctrl_next;
      seed       <= seed_next;
      irq_enable <= irq_enable_next;
      irq_status <= irq_status_next;
      irq        <= (irq_status_next & irq_enable_next) != 2'b00;

      if (write_cmd && hwdata[1] && !hwdata[0]) begin
        abort_pending <= 1'b1;
      end else if (abort_send) begin
        abort_pending <= 1'b0;
      end

      if (start_send) begin
        start_pending <= 1'b0;
      end else if (start_write) begin
        start_pending <= 1'b1;
      end

      case (start_state)
        START_NONE: begin
          if (start_send) begin
            start_state <= START_WAIT_ANSWER;
          end
        end

        START_WAIT_ANSWER: begin
          if (start_done && start_done_lost) begin
            start_state     <= START_NONE;
            start_lost_flag <= 1'b1;
          end else if (start_done) begin
            start_state     <= START_WAIT_LAUNCH;
            start_lost_flag <= 1'b0;
          end
        end

        START_WAIT_LAUNCH: begin
          if (start_send) begin
            start_state <= START_WAIT_ANSWER;
          end else if (snapshot_send) begin
            start_state <= START_WAIT_COPY;
          end
        end

        default: begin
          if (start_send) begin
            start_state <= START_WAIT_ANSWER;
          end else if (snapshot_done) begin
            start_state <= START_NONE;
          end
        end
      endcase
    end
  end

  // Pace the snapshots and prime the event comparison
  always_ff @(posedge hclk) begin
    if (core_clear) begin
      primed        <= 1'b0;
      snapshot_wait <= 3'd0;
    end else begin
      if (snapshot_capture && !snapshot_lost) begin
        primed <= 1'b1;
      end
      if (snapshot_done) begin
        snapshot_wait <= 3'd7;
      end else if (snapshot_wait != 3'd0) begin
        snapshot_wait <= snapshot_wait - 3'd1;
      end
    end
  end

  // Copies read as zero while the core is in reset and until the next copy
  ce_clkgate u_gate_copy (
    .clk         (hclk),
    .enable      (core_clear || (snapshot_capture && !snapshot_lost)),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (core_clear) begin
      copy_status     <= '0;
      copy_rec_in     <= '0;
      copy_rec_drop   <= '0;
      copy_rec_out    <= '0;
      copy_rec_unres  <= '0;
      copy_job_cycles <= '0;
      copy_stalls     <= '0;
      copy_bist_fail  <= '0;
    end else begin
      copy_status     <= snap_status[12:0];
      copy_rec_in     <= snap_rec_in;
      copy_rec_drop   <= snap_rec_drop;
      copy_rec_out    <= snap_rec_out;
      copy_rec_unres  <= snap_rec_unres;
      copy_job_cycles <= snap_job_cycles;
      copy_stalls     <= snap_stalls;
      copy_bist_fail  <= snap_bist_fail;
    end
  end

  // Read data, including the effect of a write in its data phase
  assign busy = start_state != START_NONE || start_write || start_pending || copy_status[0];

  assign status_value = {21'd0, copy_status[8:7], start_lost_flag, copy_status[6:1], busy, core_reset};

  always_comb begin
    case (data_address)
      ADDR_ID:         read_value = ID_VALUE;
      ADDR_CTRL:       read_value = {30'd0, ctrl_next};
      ADDR_STATUS:     read_value = status_value;
      ADDR_SEED:       read_value = {seed_next, 1'b1};
      ADDR_IRQ_STATUS: read_value = {30'd0, irq_status & ~(write_irq_status ? hwdata[1:0] : 2'b00)};
      ADDR_IRQ_ENABLE: read_value = {30'd0, irq_enable_next};
      ADDR_REC_IN:     read_value = copy_rec_in;
      ADDR_REC_DROP:   read_value = copy_rec_drop;
      ADDR_REC_OUT:    read_value = copy_rec_out;
      ADDR_REC_UNRES:  read_value = copy_rec_unres;
      ADDR_JOB_CYCLES: read_value = copy_job_cycles;
      ADDR_BIST_FAIL0: read_value = copy_bist_fail[31:0];
      ADDR_BIST_FAIL1: read_value = copy_bist_fail[63:32];
      ADDR_STALLS01:   read_value = copy_stalls[1:0];
      ADDR_STALLS23:   read_value = copy_stalls[3:2];
      ADDR_STALLS45:   read_value = copy_stalls[5:4];
      ADDR_STALLS67:   read_value = copy_stalls[7:6];
      default:         read_value = 32'd0;
    endcase
  end

  // Clear the data phase flag from the hresetn pin rather than the
  // synchronized reset, so that a transfer on the first or second hclk edge
  // after the release is taken. The AMBA 3 AHB-Lite specification (Reset)
  // releases HRESETn synchronously and keeps the bus IDLE during reset, so
  // the flag's input is low whichever way the release edge sees the pin.
  always_ff @(posedge hclk) begin
    if (!rst_pin_n) begin
      data_valid <= 1'b0;
    end else if (take) begin
      data_valid <= 1'b1;
    end else if (hreadyout) begin
      data_valid <= 1'b0;
    end
  end

  // Take the address of every transfer, so that its enable does not wait
  // for the address decode of the error check (run naturalist_ce_place_5)
  always_ff @(posedge hclk) begin
    if (take) begin
      data_address <= haddr[11:2];
      data_write   <= hwrite && !transfer_error;
      data_error   <= transfer_error;
    end
  end

  // Bus response: a write with no wait state, a read with one, or the two
  // ERROR cycles. A read takes its address in the address phase and selects
  // its register in the wait state, so that no path runs from the haddr pins
  // through the read multiplexer in the 1.0 ns that the AHB input budget
  // leaves (run naturalist_ce_place_3: -535.8 ps at hrdata).
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      response  <= RESPONSE_OKAY;
      ready     <= 1'b1;
      hresp     <= 1'b0;
      hrdata    <= 32'd0;
      read_wait <= 1'b0;
      awake     <= 1'b0;
    end else begin
      awake     <= 1'b1;
      read_wait <= 1'b0;
      if (read_wait) begin
        hrdata <= read_value;
        ready  <= 1'b1;
      end
      case (response)
        RESPONSE_ERROR_FIRST: begin
          response <= RESPONSE_ERROR_SECOND;
          ready    <= 1'b1;
        end

        RESPONSE_ERROR_SECOND: begin
          response <= RESPONSE_OKAY;
          hresp    <= 1'b0;
        end

        default: begin
        end
      endcase
      if (answer && answer_error) begin
        response <= RESPONSE_ERROR_FIRST;
        ready    <= 1'b0;
        hresp    <= 1'b1;
      end else if (answer && answer_read) begin
        read_wait <= 1'b1;
        ready     <= 1'b0;
      end
    end
  end

  // Hold hreadyout low from the reset until the synchronizer has released,
  // and then while a held transfer waits for its answer
  assign hreadyout = ready & rst_n & !held;

endmodule
