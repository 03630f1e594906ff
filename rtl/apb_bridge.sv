// APB4 slave that passes each access to the core clock over a toggle handshake.
module apb_bridge (
  // APB SIDE
  input  logic        clk_apb,
  input  logic        apb_rst_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [15:2] paddr,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // TEST
  input  logic        test_mode,

  // CORE SIDE
  input  logic        clk,
  input  logic        rst_n,
  output logic        req_valid,
  output logic        req_write,
  output logic [15:2] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_strb,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_error
);

  // Link handshake. The core end raises core_up only after it has seen the
  // APB end down since its own reset, and the APB end reports down for as long
  // as it does not see core_up. Either reset therefore clears both ends of the
  // request and acknowledge toggles before any further request is taken.
  //
  // A toggle and the link state cross in separate synchronizers, which may
  // resolve a cycle apart. No reset clears a toggle or the data beside it
  // directly, because the far end could take that change as a request or an
  // answer. Each end clears its toggle only while the other end can see that
  // it is down, and changes its held data only with its own toggle.
  logic        core_up;        // core end out of reset and resynchronized
  logic        core_linked;    // core end accepts requests
  logic        apb_down;       // APB end does not see the core end up
  logic        core_up_apb;
  logic        apb_down_core;

  logic        req_toggle;
  logic        req_toggle_core;
  logic        ack_toggle;
  logic        ack_toggle_apb;

  // HELD REQUEST, APB DOMAIN
  logic        hold_write;
  logic [15:2] hold_addr;
  logic [31:0] hold_wdata;
  logic [3:0]  hold_strb;

  // ANSWER, APB DOMAIN
  logic        pready_q;
  logic        pslverr_q;

  // HELD RESPONSE, CORE DOMAIN
  logic [31:0] answer_rdata;
  logic        answer_error;

  // SYNCHRONIZERS
  sync_2ff u_core_up_sync (
    .clk   (clk_apb),
    .rst_n (apb_rst_n),
    .d     (core_up),
    .q     (core_up_apb)
  );

  sync_2ff u_ack_sync (
    .clk   (clk_apb),
    .rst_n (apb_rst_n),
    .d     (ack_toggle),
    .q     (ack_toggle_apb)
  );

  sync_2ff u_down_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apb_down),
    .q     (apb_down_core)
  );

  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (req_toggle_core)
  );

  // APB END
  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    DONE
  } apb_state_t;

  apb_state_t state;
  logic       reset_left;     // first cycle after this end's reset
  logic       start;

  // An access starts in its SETUP phase. In the first cycle after this end's
  // reset an ACCESS phase starts one too, because its SETUP may have fallen
  // within the two edges the synchronizer holds the reset.
  assign start = psel & (!penable | reset_left);

  always_ff @(posedge clk_apb) begin
    reset_left <= !apb_rst_n;
  end

  always_ff @(posedge clk_apb) begin
    if (!apb_rst_n) begin
      apb_down <= 1'b1;
    end else begin
      apb_down <= !core_up_apb;
    end
  end

  // PREADY is a register, high for one cycle after SETUP or after the answer
  // returned, which is always an ACCESS cycle. While the link is down an
  // access ends in its first ACCESS cycle with an error. In test mode the
  // bridge answers nothing: PREADY and PSLVERR are held at 0 at the pins.
  logic issue;

  assign issue = apb_rst_n & (state == IDLE) & start & !apb_down;

  always_ff @(posedge clk_apb) begin
    if (!apb_rst_n) begin
      state <= IDLE;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            if (apb_down) begin
              pready_q <= 1'b1;
              pslverr_q <= 1'b1;
              prdata <= '0;
              state <= DONE;
            end else begin
              state <= WAIT;
            end
          end
        end
        WAIT: begin
          if (apb_down) begin
            pready_q <= 1'b1;
            pslverr_q <= 1'b1;
            prdata <= '0;
            state <= DONE;
          end else if (ack_toggle_apb == req_toggle) begin
            pready_q <= 1'b1;
            pslverr_q <= answer_error;
            prdata <= answer_rdata;
            state <= DONE;
          end
        end
        default: begin
          pready_q <= 1'b0;
          pslverr_q <= 1'b0;
          state <= IDLE;
        end
      endcase
    end
  end

  // REQUEST TOGGLE
  // This end's reset sets apb_down at once and the toggle is cleared one
  // clk_apb edge later. The core end drops its link within four of its own
  // cycles of apb_down, so it never sees the cleared toggle as a request.
  always_ff @(posedge clk_apb) begin
    if (apb_down) begin
      req_toggle <= 1'b0;
    end else if (issue) begin
      req_toggle <= !req_toggle;
    end
  end

  assign pready = pready_q & !test_mode;
  assign pslverr = pslverr_q & !test_mode;

  always_ff @(posedge clk_apb) begin
    if (issue) begin
      hold_write <= pwrite;
      hold_addr <= paddr;
      hold_wdata <= pwdata;
      hold_strb <= pstrb;
    end
  end

  // CORE END LINK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_up <= 1'b0;
      core_linked <= 1'b0;
    end else if (!core_up) begin
      if (apb_down_core) begin
        core_up <= 1'b1;
      end
    end else if (!core_linked) begin
      if (!apb_down_core) begin
        core_linked <= 1'b1;
      end
    end else if (apb_down_core) begin
      core_up <= 1'b0;
      core_linked <= 1'b0;
    end
  end

  // CORE END REQUEST
  // The held fields are taken only on a new toggle, by which time they have
  // been stable for two core cycles.
  logic request_new;
  logic busy;
  logic answer_due;         // the pending request still belongs to this link

  assign request_new = core_linked & !busy & (req_toggle_core != ack_toggle);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_write <= 1'b0;
      req_strb <= '0;
    end else begin
      req_valid <= request_new;
      if (request_new) begin
        req_write <= hold_write;
        req_strb <= hold_strb;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_new) begin
      req_addr <= hold_addr;
      req_wdata <= hold_wdata;
    end
  end

  // CORE END RESPONSE
  // A response that arrives after the link dropped is discarded, so a request
  // that a reset interrupted is never acknowledged later.
  logic answer_ready;

  assign answer_ready = rsp_valid & busy & answer_due & core_linked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      answer_due <= 1'b0;
    end else begin
      if (request_new) begin
        busy <= 1'b1;
        answer_due <= 1'b1;
      end else if (rsp_valid) begin
        busy <= 1'b0;
        answer_due <= 1'b0;
      end
      if (!core_linked) begin
        answer_due <= 1'b0;
      end
    end
  end

  // The core reset leaves the acknowledge toggle and the answer as they are,
  // so the APB end never takes a cleared answer for its own. The toggle is
  // cleared while the APB end is seen down, before the link comes up again.
  always_ff @(posedge clk) begin
    if (apb_down_core) begin
      ack_toggle <= 1'b0;
    end else if (answer_ready) begin
      ack_toggle <= !ack_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (answer_ready) begin
      answer_rdata <= rsp_error ? 32'd0 : rsp_rdata;
      answer_error <= rsp_error;
    end
  end

endmodule
