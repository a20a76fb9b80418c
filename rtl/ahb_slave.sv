// AHB-Lite slave on the fabric clock. A word access is held in request registers and handed to
// the core domain with a four-phase request/acknowledge handshake, and the slave inserts wait
// states until the acknowledge returns. Other sizes, unaligned addresses and accesses while the
// core domain is in reset end with the two-cycle ERROR response. Every AHB output is a flop.
module ahb_slave (
  input  logic        clock,
  input  logic        reset,
  input  logic        core_reset,

  // AHB-Lite
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // Bridge into the core domain
  output logic        bridge_request,
  output logic        bridge_write,
  output logic [9:0]  bridge_address,
  output logic [31:0] bridge_write_data,
  input  logic        bridge_acknowledge,
  input  logic [31:0] bridge_read_data
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_LAUNCH,
    STATE_WAIT,
    STATE_ERROR
  } state_t;

  state_t      state;
  logic        core_reset_seen;
  logic        acknowledge_seen;
  logic        transfer;
  logic        word_access;
  logic        request_q;
  logic        write_q;
  logic [9:0]  address_q;
  logic [31:0] write_data_q;
  logic [31:0] hrdata_q;
  logic        hreadyout_q;
  logic        hresp_q;

  // Crossing synchronizers
  sync_2ff #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clock    (clock),
    .reset    (reset),
    .data_in  (core_reset),
    .data_out (core_reset_seen)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clock    (clock),
    .reset    (reset),
    .data_in  (bridge_acknowledge),
    .data_out (acknowledge_seen)
  );

  // Address phase decode
  assign transfer = hsel & hready & (htrans == 2'b10 || htrans == 2'b11);
  assign word_access = (hsize == 3'd2) & (haddr[1:0] == 2'b00);

  // Transfer control
  always_ff @(posedge clock) begin
    if (reset) begin
      state <= STATE_IDLE;
      request_q <= 1'b0;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      hrdata_q <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          hresp_q <= 1'b0;
          if (transfer && (!word_access || core_reset_seen)) begin
            hreadyout_q <= 1'b0;
            hresp_q <= 1'b1;
            state <= STATE_ERROR;
          end else if (transfer) begin
            hreadyout_q <= 1'b0;
            state <= STATE_LAUNCH;
          end
        end

        // A new request waits for the previous acknowledge to fall.
        STATE_LAUNCH: begin
          if (core_reset_seen) begin
            hresp_q <= 1'b1;
            state <= STATE_ERROR;
          end else if (!acknowledge_seen) begin
            request_q <= 1'b1;
            state <= STATE_WAIT;
          end
        end

        // An acknowledge wins over a core reset seen at the same time, because the core has
        // then finished the access.
        STATE_WAIT: begin
          if (acknowledge_seen) begin
            request_q <= 1'b0;
            hrdata_q <= bridge_read_data;
            hreadyout_q <= 1'b1;
            state <= STATE_IDLE;
          end else if (core_reset_seen) begin
            request_q <= 1'b0;
            hresp_q <= 1'b1;
            state <= STATE_ERROR;
          end
        end

        STATE_ERROR: begin
          hreadyout_q <= 1'b1;
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Request registers
  // These hold still while the request is up and are not reset, so a fabric reset can't change
  // an access that the core side has already taken.
  always_ff @(posedge clock) begin
    if (state == STATE_IDLE && transfer) begin
      write_q <= hwrite;
      address_q <= haddr[11:2];
    end
  end

  // The master holds HWDATA through the wait states, so it is taken in the cycle the request
  // is raised.
  always_ff @(posedge clock) begin
    if (state == STATE_LAUNCH) begin
      write_data_q <= hwdata;
    end
  end

  assign bridge_request = request_q;
  assign bridge_write = write_q;
  assign bridge_address = address_q;
  assign bridge_write_data = write_data_q;

  assign hrdata = hrdata_q;
  assign hreadyout = hreadyout_q;
  assign hresp = hresp_q;

endmodule
