typedef struct packed {
  int epoch;
  int number;
} ticket_t;

// request queues
int write_requests = 0;
int writes_served = 0;
logic [15:0] write_queue_address [$];
logic [31:0] write_queue_data [$];
bit write_queue_immediate [$];
int write_queue_epoch [$];
ticket_t write_request_ticket [int];

int read_requests = 0;
int reads_served = 0;
logic [15:0] read_queue_address [$];
bit read_queue_immediate [$];
int read_queue_epoch [$];
ticket_t read_request_ticket [int];

int writes_accepted = 0;
int write_responses = 0;
int reads_accepted = 0;
int read_responses = 0;
logic [1:0] write_response_code [int];
logic [31:0] read_response_data [int];
int host_timeout_cycles = 8000;

function automatic void forget_host_traffic();
  write_responses = writes_accepted;
  read_responses = reads_accepted;
  write_response_code.delete();
  read_response_data.delete();
endfunction

// responses
task automatic write_response_loop();
  forever begin
    @(posedge s_axi_aclk);
    if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
      write_response_code[write_responses] = s_axi_bresp;
      write_responses++;
      -> bench_progress;
    end
    #(host_delay);
    s_axi_bready = (random_below(4) != 0);
  end
endtask

task automatic read_response_loop();
  forever begin
    @(posedge s_axi_aclk);
    if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
      read_response_data[read_responses] = s_axi_rdata;
      read_responses++;
      -> bench_progress;
    end
    #(host_delay);
    s_axi_rready = (random_below(4) != 0);
  end
endtask

// an immediate request is presented at once, which is only safe while s_axi_aclk is stopped
// or just after its rising edge
task automatic write_server();
  logic [15:0] address;
  logic [31:0] data;
  bit immediate;
  int epoch;
  int address_wait;
  int data_wait;
  int cycles;
  bit address_done;
  bit data_done;
  ticket_t ticket;
  forever begin
    while (write_requests <= writes_served)
      @(bench_progress);
    address = write_queue_address.pop_front();
    data = write_queue_data.pop_front();
    immediate = write_queue_immediate.pop_front();
    epoch = write_queue_epoch.pop_front();
    ticket.epoch = -1;
    ticket.number = 0;
    if (!immediate && epoch == host_epoch) begin
      @(posedge s_axi_aclk or negedge rst_n);
      if (rst_n === 1'b1)
        #(host_delay);
    end
    if (rst_n === 1'b1 && epoch == host_epoch) begin
      address_wait = immediate ? 0 : random_below(3);
      data_wait = immediate ? 0 : random_below(3);
      if (address_wait != 0 && data_wait != 0) begin
        if (random_below(2) != 0)
          address_wait = 0;
        else
          data_wait = 0;
      end
      address_done = 1'b0;
      data_done = 1'b0;
      cycles = 0;
      while (!(address_done && data_done) && epoch == host_epoch) begin
        if (!address_done && cycles == address_wait) begin
          s_axi_awaddr = address;
          s_axi_awprot = 3'(random_below(8));
          s_axi_awvalid = 1'b1;
        end
        if (!data_done && cycles == data_wait) begin
          s_axi_wdata = data;
          s_axi_wstrb = 4'(random_below(16));
          s_axi_wvalid = 1'b1;
        end
        @(posedge s_axi_aclk or negedge rst_n);
        if (rst_n !== 1'b1 || epoch != host_epoch) begin
          drop_host_valids();
          break;
        end
        if (s_axi_awvalid && s_axi_awready === 1'b1)
          address_done = 1'b1;
        if (s_axi_wvalid && s_axi_wready === 1'b1)
          data_done = 1'b1;
        if (address_done && data_done) begin
          ticket.epoch = epoch;
          ticket.number = writes_accepted;
          writes_accepted++;
        end
        #(host_delay);
        if (address_done && s_axi_awvalid) begin
          s_axi_awvalid = 1'b0;
          s_axi_awaddr = 16'(random_below(65536));
        end
        if (data_done && s_axi_wvalid) begin
          s_axi_wvalid = 1'b0;
          s_axi_wdata = random_word();
        end
        cycles++;
        if (cycles > host_timeout_cycles) begin
          fail($sformatf("write to 0x%04h not accepted after %0d s_axi_aclk cycles", address, cycles));
          drop_host_valids();
          break;
        end
      end
    end
    write_request_ticket[writes_served] = ticket;
    writes_served++;
    -> bench_progress;
  end
endtask

task automatic read_server();
  logic [15:0] address;
  bit immediate;
  int epoch;
  int cycles;
  ticket_t ticket;
  forever begin
    while (read_requests <= reads_served)
      @(bench_progress);
    address = read_queue_address.pop_front();
    immediate = read_queue_immediate.pop_front();
    epoch = read_queue_epoch.pop_front();
    ticket.epoch = -1;
    ticket.number = 0;
    if (!immediate && epoch == host_epoch) begin
      @(posedge s_axi_aclk or negedge rst_n);
      if (rst_n === 1'b1)
        #(host_delay);
    end
    if (rst_n === 1'b1 && epoch == host_epoch) begin
      s_axi_araddr = address;
      s_axi_arprot = 3'(random_below(8));
      s_axi_arvalid = 1'b1;
      cycles = 0;
      forever begin
        @(posedge s_axi_aclk or negedge rst_n);
        if (rst_n !== 1'b1 || epoch != host_epoch) begin
          drop_host_valids();
          break;
        end
        if (s_axi_arready === 1'b1) begin
          ticket.epoch = epoch;
          ticket.number = reads_accepted;
          reads_accepted++;
          #(host_delay);
          s_axi_arvalid = 1'b0;
          s_axi_araddr = 16'(random_below(65536));
          break;
        end
        cycles++;
        if (cycles > host_timeout_cycles) begin
          fail($sformatf("read of 0x%04h not accepted after %0d s_axi_aclk cycles", address, cycles));
          drop_host_valids();
          break;
        end
      end
    end
    read_request_ticket[reads_served] = ticket;
    reads_served++;
    -> bench_progress;
  end
endtask

// callers
task automatic host_write_issue(input logic [15:0] address, input logic [31:0] data, input bit immediate,
                                output ticket_t ticket, output bit accepted);
  int request;
  request = write_requests;
  write_queue_address.push_back(address);
  write_queue_data.push_back(data);
  write_queue_immediate.push_back(immediate);
  write_queue_epoch.push_back(host_epoch);
  write_requests++;
  -> bench_progress;
  while (writes_served <= request)
    @(bench_progress);
  ticket = write_request_ticket[request];
  write_request_ticket.delete(request);
  accepted = (ticket.epoch == host_epoch);
endtask

task automatic host_read_issue(input logic [15:0] address, input bit immediate, output ticket_t ticket, output bit accepted);
  int request;
  request = read_requests;
  read_queue_address.push_back(address);
  read_queue_immediate.push_back(immediate);
  read_queue_epoch.push_back(host_epoch);
  read_requests++;
  -> bench_progress;
  while (reads_served <= request)
    @(bench_progress);
  ticket = read_request_ticket[request];
  read_request_ticket.delete(request);
  accepted = (ticket.epoch == host_epoch);
endtask

task automatic host_write_wait(input ticket_t ticket, input logic [15:0] address, output bit ok);
  ok = 1'b0;
  while (ticket.epoch == host_epoch && write_responses <= ticket.number)
    @(bench_progress);
  if (ticket.epoch != host_epoch)
    return;
  if (write_response_code[ticket.number] !== 2'b00)
    fail($sformatf("write to 0x%04h answered %b, not OKAY", address, write_response_code[ticket.number]));
  write_response_code.delete(ticket.number);
  ok = 1'b1;
endtask

task automatic host_read_wait(input ticket_t ticket, input logic [15:0] address, output logic [31:0] data, output bit ok);
  ok = 1'b0;
  data = 'x;
  while (ticket.epoch == host_epoch && read_responses <= ticket.number)
    @(bench_progress);
  if (ticket.epoch != host_epoch)
    return;
  data = read_response_data[ticket.number];
  read_response_data.delete(ticket.number);
  ok = 1'b1;
endtask

task automatic host_write(input logic [15:0] address, input logic [31:0] data, output bit ok);
  ticket_t ticket;
  bit accepted;
  host_write_issue(address, data, 1'b0, ticket, accepted);
  ok = 1'b0;
  if (accepted)
    host_write_wait(ticket, address, ok);
endtask

task automatic host_read(input logic [15:0] address, output logic [31:0] data, output bit ok);
  ticket_t ticket;
  bit accepted;
  host_read_issue(address, 1'b0, ticket, accepted);
  ok = 1'b0;
  data = 'x;
  if (accepted)
    host_read_wait(ticket, address, data, ok);
endtask

// register checks
task automatic host_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask, input string what);
  logic [31:0] data;
  bit ok;
  host_read(address, data, ok);
  if (!ok)
    fail($sformatf("%s: read of 0x%04h did not complete", what, address));
  else if (((data ^ expected) & mask) !== 32'd0)
    fail($sformatf("%s: 0x%04h read 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data, expected, mask));
endtask

task automatic host_write_checked(input logic [15:0] address, input logic [31:0] data, input string what);
  bit ok;
  host_write(address, data, ok);
  if (!ok)
    fail($sformatf("%s: write of 0x%08h to 0x%04h did not complete", what, data, address));
endtask

task automatic read_sample_count(output logic [31:0] count, output realtime moment);
  ticket_t ticket;
  bit accepted;
  bit ok;
  host_read_issue(ADDR_SAMPLE_COUNT, 1'b0, ticket, accepted);
  moment = $realtime;
  count = 'x;
  ok = 1'b0;
  if (accepted)
    host_read_wait(ticket, ADDR_SAMPLE_COUNT, count, ok);
  if (!ok)
    fail("read of SAMPLE_COUNT did not complete");
endtask
