// dump records, {channel, generation, bank, 8'd0, epoch, word 7 .. word 0}
logic [319:0] dump_line [0:DUMP_LINES-1];
int dump_total = 0;
int dumps_matched = 0;

bit dump_lock = 1'b0;

task automatic take_dump_lock();
  while (dump_lock)
    @(bench_progress);
  dump_lock = 1'b1;
endtask

function automatic void release_dump_lock();
  dump_lock = 1'b0;
  -> bench_progress;
endfunction

function automatic string dump_text(logic [255:0] record);
  string text;
  text = "";
  for (int word = 7; word >= 0; word--)
    text = {text, $sformatf("%08h", record[32 * word +: 32]), (word > 0) ? " " : ""};
  return text;
endfunction

// DUMP_ADDR must not change before the DUMP_READ behind it has been answered, so every word
// waits for the previous one
task automatic read_dump_record(input int group, input int bank, input int local_channel, output logic [255:0] record,
                                output bit ok);
  logic [31:0] word;
  bit done;
  ok = 1'b0;
  record = 'x;
  take_dump_lock();
  for (int index = 0; index < 8; index++) begin
    host_write(ADDR_DUMP_ADDR, {22'd0, 2'(group), 1'(bank), 4'(local_channel), 3'(index)}, done);
    if (done)
      host_read(ADDR_DUMP_READ, word, done);
    if (!done) begin
      release_dump_lock();
      return;
    end
    record[32 * index +: 32] = word;
  end
  release_dump_lock();
  ok = 1'b1;
endtask

function automatic int find_dump(int channel, logic [1:0] record_generation, logic [31:0] epoch);
  for (int index = 0; index < dump_total; index++)
    if (dump_line[index][319:312] == channel && dump_line[index][311:304] == {6'd0, record_generation}
        && dump_line[index][287:256] == epoch)
      return index;
  return -1;
endfunction

// the channel's next window in the same bank overwrites the record as it ends
function automatic longint dump_overwrite_epoch(int index);
  for (int later = index + 1; later < dump_total; later++)
    if (dump_line[later][319:312] == dump_line[index][319:312] && dump_line[later][296] == dump_line[index][296])
      return dump_line[later][287:256];
  return -1;
endfunction

// check queue
int dump_requests = 0;
int dump_checks_done = 0;
int dump_queue_line [$];

function automatic void request_dump_check(int channel, logic [1:0] record_generation, logic [31:0] epoch);
  int index;
  if (dump_total == 0)
    return;
  index = find_dump(channel, record_generation, epoch);
  if (index < 0) begin
    fail($sformatf("channel %0d generation %0d has a record for epoch %0d, and the case has no dump record of it", channel,
                   record_generation, epoch));
    return;
  end
  dump_queue_line.push_back(index);
  dump_requests++;
  -> bench_progress;
endfunction

task automatic check_dump(input int index);
  logic [255:0] record;
  logic [31:0] count;
  realtime moment;
  longint overwrite;
  int channel;
  int bank;
  bit ok;
  channel = dump_line[index][319:312];
  bank = dump_line[index][296];
  read_dump_record(channel / GROUP_CHANNELS, bank, channel % GROUP_CHANNELS, record, ok);
  if (!ok) begin
    fail($sformatf("dump record of channel %0d bank %0d could not be read", channel, bank));
    return;
  end
  read_sample_count(count, moment);
  overwrite = dump_overwrite_epoch(index);
  if (overwrite >= 0 && count > overwrite)
    fail($sformatf("bench read the dump record of channel %0d epoch %0d up to sample count %0d, after the window ending at %0d rewrote bank %0d",
                   channel, dump_line[index][287:256], count, overwrite, bank));
  else if (record !== dump_line[index][255:0])
    fail($sformatf("channel %0d generation %0d epoch %0d: dump buffer bank %0d of group %0d holds %s, expected %s", channel,
                   dump_line[index][305:304], dump_line[index][287:256], bank, channel / GROUP_CHANNELS, dump_text(record),
                   dump_text(dump_line[index][255:0])));
  else
    dumps_matched++;
endtask

task automatic dump_check_server();
  forever begin
    while (dump_requests <= dump_checks_done)
      @(bench_progress);
    check_dump(dump_queue_line.pop_front());
    dump_checks_done++;
    -> bench_progress;
  end
endtask

task automatic wait_dump_checks();
  while (dump_checks_done != dump_requests)
    @(bench_progress);
endtask
