// ===========================================================================
// qtr_ring_node.sv: register ring node
// ===========================================================================
module qtr_ring_node #(
  parameter logic [5:0] NODE_ID = 6'h15
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  output logic        ring_req_toggle,
  output logic        ring_req_write,
  output logic [7:0]  ring_req_addr,
  output logic [31:0] ring_req_wdata,
  input  logic        sys_ack_toggle,
  input  logic [31:0] sys_ack_rdata,
  input  logic        sys_ack_error
);

  localparam logic [5:0] NODE       = NODE_ID;
  localparam logic [1:0] TYPE_DONE  = 2'b10;
  localparam logic [1:0] TYPE_ERROR = 2'b11;

  typedef enum logic [2:0] {
    LISTEN   = 3'd0,
    RECEIVE  = 3'd1,
    WAIT_ACK = 3'd2,
    RESPOND  = 3'd3,
    SEND     = 3'd4
  } node_state_t;

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------
  logic [7:0] in_data;
  logic       in_frame;
  logic       in_frame_last;

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_frame      <= 1'b0;
      in_frame_last <= 1'b0;
    end else begin
      in_frame      <= ring_in_frame;
      in_frame_last <= in_frame;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame decode
  // ---------------------------------------------------------------------------
  node_state_t state;
  logic        forwarding;
  logic        frame_start;
  logic        for_node;
  logic        forward_now;
  logic        responding;
  logic        take;
  logic [2:0]  byte_count;
  logic        length_ok;
  logic        ack_sync;
  logic        ack_seen;
  logic        ack_event;
  logic        send_start;

  // A frame that starts while a response byte is on ring_out is dropped whole,
  // so that no forwarded byte can follow the response without an idle cycle
  assign responding  = ring_out_frame & ~forwarding;
  assign frame_start = in_frame & ~in_frame_last;
  assign for_node    = ~in_data[7] & (in_data[5:0] == NODE);
  assign forward_now = in_frame & (frame_start ? ~for_node & ~responding : forwarding);
  assign take        = frame_start & for_node & (state == LISTEN);
  assign length_ok   = byte_count == (ring_req_write ? 3'd6 : 3'd2);

  qtr_sync u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (sys_ack_toggle),
    .q     (ack_sync)
  );

  assign ack_event = ack_sync ^ ack_seen;

  // A response waits until a forwarded frame has ended and one idle cycle has gone out
  assign send_start = (state == RESPOND) & ~forward_now & ~ring_out_frame;

  // ---------------------------------------------------------------------------
  // Request and response sequence
  // ---------------------------------------------------------------------------
  logic [1:0]  response_type;
  logic [2:0]  response_left;
  logic [31:0] response_data;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      state           <= LISTEN;
      forwarding      <= 1'b0;
      byte_count      <= 3'd0;
      ack_seen        <= 1'b0;
      ring_req_toggle <= 1'b0;
      response_type   <= TYPE_DONE;
      response_left   <= 3'd0;
    end else begin
      forwarding <= forward_now;
      ack_seen   <= ack_sync;
      case (state)
        LISTEN: begin
          if (take) begin
            state      <= RECEIVE;
            byte_count <= 3'd1;
          end
        end

        RECEIVE: begin
          if (in_frame) begin
            if (byte_count != 3'd7) begin
              byte_count <= byte_count + 3'd1;
            end
          end else if (length_ok) begin
            state           <= WAIT_ACK;
            ring_req_toggle <= ~ring_req_toggle;
          end else begin
            state         <= RESPOND;
            response_type <= TYPE_ERROR;
            response_left <= 3'd0;
          end
        end

        WAIT_ACK: begin
          if (ack_event) begin
            state         <= RESPOND;
            response_type <= sys_ack_error ? TYPE_ERROR : TYPE_DONE;
            response_left <= (sys_ack_error || ring_req_write) ? 3'd0 : 3'd4;
          end
        end

        RESPOND: begin
          if (send_start && response_left == 3'd0) begin
            state <= LISTEN;
          end else if (send_start) begin
            state <= SEND;
          end
        end

        SEND: begin
          response_left <= response_left - 3'd1;
          if (response_left == 3'd1) begin
            state <= LISTEN;
          end
        end

        default: begin
          state <= LISTEN;
        end
      endcase
    end
  end

  // Request fields stay stable from the toggle until the acknowledge
  always_ff @(posedge ring_clk) begin
    if (take) begin
      ring_req_write <= in_data[6];
    end
    if (state == RECEIVE && in_frame) begin
      ring_req_wdata <= {ring_req_wdata[23:0], in_data};
      if (byte_count == 3'd1) begin
        ring_req_addr <= in_data;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (state == WAIT_ACK && ack_event) begin
      response_data <= sys_ack_rdata;
    end else if (state == SEND) begin
      response_data <= {response_data[23:0], 8'h00};
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_frame <= 1'b0;
      ring_out_data  <= 8'h00;
    end else if (send_start) begin
      ring_out_frame <= 1'b1;
      ring_out_data  <= {response_type, NODE};
    end else if (state == SEND) begin
      ring_out_frame <= 1'b1;
      ring_out_data  <= response_data[31:24];
    end else begin
      ring_out_frame <= forward_now;
      ring_out_data  <= in_data;
    end
  end

endmodule
