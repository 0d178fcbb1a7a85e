int link_requests = 0;
int links_served = 0;
logic [63:0] link_queue_first [$];
logic [63:0] link_queue_second [$];
bit link_queue_immediate [$];
int link_queue_epoch [$];
bit link_request_taken [int];
int handoffs_taken = 0;
int link_timeout_cycles = 20000;

function automatic logic [63:0] handoff_first_beat(int channel, int code, logic [15:0] tag, logic [31:0] code_phase);
  return {6'(channel), 4'(code), 6'd0, tag, code_phase};
endfunction

function automatic logic [63:0] handoff_second_beat(logic [31:0] code_rate, logic [31:0] carrier_frequency);
  return {code_rate, carrier_frequency};
endfunction

// hand-off driver
task automatic link_server();
  logic [63:0] beat [0:1];
  bit immediate;
  int epoch;
  int cycles;
  int gap;
  bit alive;
  bit taken;
  forever begin
    while (link_requests <= links_served)
      @(bench_progress);
    beat[0] = link_queue_first.pop_front();
    beat[1] = link_queue_second.pop_front();
    immediate = link_queue_immediate.pop_front();
    epoch = link_queue_epoch.pop_front();
    alive = (epoch == link_epoch);
    taken = 1'b0;
    for (int index = 0; index < 2 && alive; index++) begin
      if (!(immediate && index == 0)) begin
        gap = random_below(4) + ((index == 0) ? 1 : 0);
        repeat (gap) begin
          @(posedge core_clk or negedge rst_n);
          alive = alive && rst_n === 1'b1 && epoch == link_epoch;
        end
        if (gap > 0 && alive)
          #(link_delay);
      end
      if (alive) begin
        acq_data = beat[index];
        acq_valid = 1'b1;
        cycles = 0;
        forever begin
          @(posedge core_clk or negedge rst_n);
          if (rst_n !== 1'b1 || epoch != link_epoch) begin
            alive = 1'b0;
            break;
          end
          if (acq_ready === 1'b1)
            break;
          cycles++;
          if (cycles > link_timeout_cycles) begin
            fail($sformatf("hand-off beat %0d not accepted after %0d core_clk cycles", index, cycles));
            alive = 1'b0;
            break;
          end
        end
        if (alive)
          #(link_delay);
        acq_valid = 1'b0;
        acq_data = {random_word(), random_word()};
      end
    end

    // taken once acq_ready returns
    cycles = 0;
    while (alive && !taken) begin
      @(posedge core_clk or negedge rst_n);
      if (rst_n !== 1'b1 || epoch != link_epoch)
        alive = 1'b0;
      else if (acq_ready === 1'b1)
        taken = 1'b1;
      else if (++cycles > link_timeout_cycles) begin
        fail($sformatf("hand-off to channel %0d not taken after %0d core_clk cycles", beat[0][63:58], cycles));
        alive = 1'b0;
      end
    end
    if (taken) begin
      handoffs_taken++;
      #(link_delay);
    end
    link_request_taken[links_served] = taken;
    links_served++;
    -> bench_progress;
  end
endtask

// a queued hand-off follows the one before it as soon as acq_ready lets it
function automatic int queue_handoff(input logic [63:0] first_beat, input logic [63:0] second_beat, input bit immediate);
  link_queue_first.push_back(first_beat);
  link_queue_second.push_back(second_beat);
  link_queue_immediate.push_back(immediate);
  link_queue_epoch.push_back(link_epoch);
  link_requests++;
  -> bench_progress;
  return link_requests - 1;
endfunction

task automatic wait_handoff(input int request, output bit taken);
  while (links_served <= request)
    @(bench_progress);
  taken = link_request_taken[request];
  link_request_taken.delete(request);
endtask

task automatic send_handoff(input logic [63:0] first_beat, input logic [63:0] second_beat, input bit immediate,
                            output bit taken);
  wait_handoff(queue_handoff(first_beat, second_beat, immediate), taken);
endtask
