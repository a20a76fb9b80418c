// AHB-Lite master and protocol monitor for the testbench
module ahb_driver (
  input  logic        clock,
  input  logic        reset_n,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam int WAIT_LIMIT = 4000;

  int protocol_errors;
  string first_error;
  bit monitor_on;
  bit data_phase;
  bit last_hresp;
  bit last_hreadyout;
  longint reset_falls;
  longint reset_acts;
  int edges_since_fall;
  int edges_since_rise;

  initial begin
    hsel = 0;
    haddr = '0;
    htrans = TRANS_IDLE;
    hwrite = 0;
    hsize = 3'b010;
    hwdata = '0;
    protocol_errors = 0;
    first_error = "";
    monitor_on = 0;
    data_phase = 0;
    last_hresp = 0;
    last_hreadyout = 1;
    reset_falls = 0;
    reset_acts = 0;
    edges_since_fall = 1000;
    edges_since_rise = 1000;
  end

  // The fabric reset acts from the third clock edge after the pin falls and
  // ends on the fourth or fifth edge after it rises
  always @(negedge reset_n) begin
    reset_falls++;
    edges_since_fall = 0;
  end

  always @(posedge reset_n) begin
    edges_since_rise = 0;
  end

  always @(posedge clock) begin
    if (edges_since_fall < 1000) begin
      edges_since_fall++;
    end
    if (edges_since_rise < 1000) begin
      edges_since_rise++;
    end
    if (edges_since_fall == 3) begin
      reset_acts++;
    end
  end

  function automatic bit reset_holds();
    return edges_since_fall >= 3 && (!reset_n || edges_since_rise < 4);
  endfunction

  // Between the pin fall and the acting edge the slave may still be finishing
  // a transfer that the bus has abandoned, and near the end of the reset it may
  // or may not be out of reset yet
  function automatic bit reset_unsettled();
    return edges_since_fall < 3 || (reset_n && edges_since_rise < 6);
  endfunction

  task automatic protocol_error(string text);
    protocol_errors++;
    if (first_error == "") begin
      first_error = text;
    end
    if (protocol_errors <= 20) begin
      $display("ERROR t=%0.3f ns AHB: %s", $realtime, text);
    end
  endtask

  // Response rules
  // With no transfer in its data phase the slave must answer OKAY without wait
  // states, and an ERROR takes two cycles, the first with hreadyout low.
  always @(negedge clock) begin
    if (monitor_on && reset_holds()) begin
      if (!hreadyout || hresp || hrdata != '0) begin
        protocol_error($sformatf("hreadyout %0d hresp %0d hrdata %h %0d edges into a fabric reset", hreadyout, hresp,
                                 hrdata, edges_since_fall));
      end
    end else if (monitor_on && reset_n && !reset_unsettled()) begin
      if (!data_phase && (!hreadyout || hresp)) begin
        protocol_error($sformatf("hreadyout %0d hresp %0d with no transfer in its data phase", hreadyout, hresp));
      end
      if (data_phase && hresp && hreadyout && !(last_hresp && !last_hreadyout)) begin
        protocol_error("ERROR response without its first cycle");
      end
      if (data_phase && last_hresp && !last_hreadyout && !(hresp && hreadyout)) begin
        protocol_error("ERROR response not completed in its second cycle");
      end
    end
    last_hresp = hresp;
    last_hreadyout = hreadyout;
  end

  task automatic drive_idle();
    hsel = 0;
    htrans = TRANS_IDLE;
    haddr = '0;
    hwrite = 0;
    hsize = 3'b010;
  endtask

  task automatic drive_address(logic [11:0] address, bit write, logic [2:0] size, bit select);
    hsel = select;
    haddr = address;
    htrans = TRANS_NONSEQ;
    hwrite = write;
    hsize = size;
  endtask

  // Wait for the end of a data phase, starting at the negedge after its
  // address phase. Returns at the negedge before the completing posedge.
  task automatic finish_data_phase(longint falls_at_start, longint acts_at_start, output logic [31:0] rdata,
                                   output bit error, output int waits, output bit abandoned);
    waits = 0;
    abandoned = 0;
    rdata = '0;
    error = 0;
    while (!hreadyout) begin
      if (reset_falls != falls_at_start || !reset_n) begin
        abandoned = 1;
        data_phase = 0;
        return;
      end
      if (waits >= WAIT_LIMIT) begin
        protocol_error($sformatf("no response after %0d wait states at address %h", waits, haddr));
        abandoned = 1;
        data_phase = 0;
        return;
      end
      waits++;
      @(negedge clock);
    end
    if (reset_falls != falls_at_start || (reset_acts != acts_at_start && waits > 0)) begin
      abandoned = 1;
    end
    rdata = hrdata;
    error = hresp;
  endtask

  // Bus-level sequences, run by the server process below

  // A new address phase waits for the slave to be ready, which matters only
  // after a transfer abandoned by a fabric reset that has not yet acted
  task automatic wait_slave_ready();
    @(negedge clock);
    while (!hreadyout) begin
      @(negedge clock);
    end
  endtask

  // One transfer, not pipelined. A transfer during which the fabric reset pin
  // falls or the fabric reset acts is abandoned, as the fabric's own master
  // would abandon it.
  task automatic run_transfer(input logic [11:0] address, input bit write, input logic [2:0] size,
                          input logic [31:0] wdata, input bit select, output logic [31:0] rdata,
                          output bit error, output int waits, output bit abandoned);
    longint falls_at_start;
    longint acts_at_start;
    wait_slave_ready();
    falls_at_start = reset_falls;
    acts_at_start = reset_acts;
    drive_address(address, write, size, select);
    @(posedge clock);
    data_phase = select;
    @(negedge clock);
    drive_idle();
    hwdata = wdata;
    if (!select) begin
      rdata = '0;
      error = 0;
      waits = 0;
      abandoned = 0;
      return;
    end
    finish_data_phase(falls_at_start, acts_at_start, rdata, error, waits, abandoned);
    @(posedge clock);
    data_phase = 0;
  endtask

  // Two transfers back to back: the second address phase overlaps the first
  // data phase and is held through its wait states.
  task automatic run_transfer_pair(input logic [11:0] first_address, input bit first_write,
                               input logic [31:0] first_wdata, input logic [11:0] second_address,
                               input bit second_write, input logic [31:0] second_wdata,
                               output logic [31:0] first_rdata, output bit first_error,
                               output logic [31:0] second_rdata, output bit second_error);
    longint falls_at_start;
    longint acts_at_start;
    int waits;
    bit abandoned;
    wait_slave_ready();
    falls_at_start = reset_falls;
    acts_at_start = reset_acts;
    drive_address(first_address, first_write, 3'b010, 1);
    @(posedge clock);
    data_phase = 1;
    @(negedge clock);
    hwdata = first_wdata;
    drive_address(second_address, second_write, 3'b010, 1);
    finish_data_phase(falls_at_start, acts_at_start, first_rdata, first_error, waits, abandoned);
    if (abandoned) begin
      drive_idle();
      second_rdata = '0;
      second_error = 1;
      return;
    end
    @(negedge clock);
    drive_idle();
    hwdata = second_wdata;
    finish_data_phase(falls_at_start, acts_at_start, second_rdata, second_error, waits, abandoned);
    @(posedge clock);
    data_phase = 0;
  endtask

  // Requests are queued and served by one process, so that a call site
  // holds only the queueing and the wait for its answer.
  bit request_pair [$];
  logic [11:0] request_address [$];
  bit request_write [$];
  logic [2:0] request_size [$];
  logic [31:0] request_wdata [$];
  bit request_select [$];
  logic [31:0] answer_rdata [longint];
  bit answer_error [longint];
  int answer_waits [longint];
  bit answer_abandoned [longint];
  longint issued;
  longint completed;
  event requested;
  event answered;

  initial begin
    issued = 0;
    completed = 0;
  end

  initial begin
    bit pair;
    logic [11:0] address [2];
    bit write [2];
    logic [2:0] size;
    logic [31:0] wdata [2];
    bit select;
    logic [31:0] rdata [2];
    bit error [2];
    int waits;
    bit abandoned;
    forever begin
      while (request_pair.size() == 0) begin
        @(requested);
      end
      pair = request_pair.pop_front();
      for (int index = 0; index < (pair ? 2 : 1); index++) begin
        address[index] = request_address.pop_front();
        write[index] = request_write.pop_front();
        size = request_size.pop_front();
        wdata[index] = request_wdata.pop_front();
        select = request_select.pop_front();
      end
      rdata[1] = '0;
      error[1] = 0;
      waits = 0;
      abandoned = 0;
      if (pair) begin
        run_transfer_pair(address[0], write[0], wdata[0], address[1], write[1], wdata[1], rdata[0], error[0],
                          rdata[1], error[1]);
        answer_rdata[2 * completed + 1] = rdata[1];
        answer_error[2 * completed + 1] = error[1];
      end else begin
        run_transfer(address[0], write[0], size, wdata[0], select, rdata[0], error[0], waits, abandoned);
      end
      answer_rdata[2 * completed] = rdata[0];
      answer_error[2 * completed] = error[0];
      answer_waits[completed] = waits;
      answer_abandoned[completed] = abandoned;
      completed++;
      ->answered;
    end
  end

  task automatic transfer(input logic [11:0] address, input bit write, input logic [2:0] size,
                          input logic [31:0] wdata, input bit select, output logic [31:0] rdata,
                          output bit error, output int waits, output bit abandoned);
    longint ticket;
    ticket = issued++;
    request_pair.push_back(0);
    request_address.push_back(address);
    request_write.push_back(write);
    request_size.push_back(size);
    request_wdata.push_back(wdata);
    request_select.push_back(select);
    ->requested;
    while (completed <= ticket) begin
      @(answered);
    end
    rdata = answer_rdata[2 * ticket];
    error = answer_error[2 * ticket];
    waits = answer_waits[ticket];
    abandoned = answer_abandoned[ticket];
  endtask

  task automatic transfer_pair(input logic [11:0] first_address, input bit first_write,
                               input logic [31:0] first_wdata, input logic [11:0] second_address,
                               input bit second_write, input logic [31:0] second_wdata,
                               output logic [31:0] first_rdata, output bit first_error,
                               output logic [31:0] second_rdata, output bit second_error);
    longint ticket;
    ticket = issued++;
    request_pair.push_back(1);
    request_address.push_back(first_address);
    request_address.push_back(second_address);
    request_write.push_back(first_write);
    request_write.push_back(second_write);
    request_size.push_back(3'b010);
    request_size.push_back(3'b010);
    request_wdata.push_back(first_wdata);
    request_wdata.push_back(second_wdata);
    request_select.push_back(1);
    request_select.push_back(1);
    ->requested;
    while (completed <= ticket) begin
      @(answered);
    end
    first_rdata = answer_rdata[2 * ticket];
    first_error = answer_error[2 * ticket];
    second_rdata = answer_rdata[2 * ticket + 1];
    second_error = answer_error[2 * ticket + 1];
  endtask

endmodule
