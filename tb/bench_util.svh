// verdict
longint core_cycle = 0;
realtime last_core_rise = -1.0;
int error_count = 0;
string first_error = "";
bit finished = 1'b0;

function automatic string now_text();
  return $sformatf("%0.3f ns", $realtime);
endfunction

function automatic void fail(string what);
  error_count++;
  if (error_count == 1)
    first_error = what;
  if (error_count <= 30)
    $display("ERROR at %s: %s", now_text(), what);
endfunction

function automatic void note(string what);
  $display("%s: %s", now_text(), what);
endfunction

task automatic finish_run();
  if (finished)
    return;
  finished = 1'b1;
  $display("FIGURE cycles %0d", core_cycle);
  if (error_count == 0)
    $display("BENCH PASS");
  else
    $display("BENCH FAIL: %s (%0d errors)", first_error, error_count);
  $finish;
endtask

// error limit
always @(error_count)
  if (error_count >= 30)
    finish_run();

// own generator, so every simulator draws the same sequence
bit [31:0] random_state = 32'h2545_F491;

function automatic int unsigned random_below(int unsigned limit);
  random_state ^= random_state << 13;
  random_state ^= random_state >> 17;
  random_state ^= random_state << 5;
  return (limit == 0) ? 0 : random_state % limit;
endfunction

function automatic logic [31:0] random_word();
  logic [31:0] word;
  word[15:0] = random_below(65536);
  word[31:16] = random_below(65536);
  return word;
endfunction

// the simulator re-evaluates a wait condition at every time step, so waiters sleep on this
// event instead, and every change of bench state triggers it
event bench_progress;

always #1000.0 -> bench_progress;

// time
always @(posedge core_clk) begin
  core_cycle <= core_cycle + 1;
  last_core_rise = $realtime;
end

task automatic wait_core_cycles(input int count);
  repeat (count) @(posedge core_clk);
endtask

task automatic wait_ns(input real length);
  if (length > 0.0)
    #(length);
endtask

task automatic wait_until(input real moment);
  if (moment > $realtime)
    #(moment - $realtime);
endtask

function automatic bit has_case_file(string name);
  int handle;
  handle = $fopen({case_folder, "/", name}, "r");
  if (handle == 0)
    return 1'b0;
  $fclose(handle);
  return 1'b1;
endfunction
