  function automatic logic [575:0] one_device();
    return device_error($urandom_range(0, 1), $urandom_range(0, 35), random_symbol());
  endfunction

  function automatic logic [575:0] two_devices();
    int first, second, codeword;
    codeword = $urandom_range(0, 1);
    first = $urandom_range(0, 35);
    do second = $urandom_range(0, 35);
    while (second == first);
    return device_error(codeword, first, random_symbol()) ^ device_error(codeword, second, random_symbol());
  endfunction

  task automatic wait_issued(input int count, input int limit = 500);
    int start;
    start = cycle;
    while (read_count < count) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("read %0d was never issued", count - 1));
        return;
      end
    end
  endtask

  task automatic wait_irq(input bit ce, input bit ue, input string what);
    repeat (12) @(posedge pclk);
    if (irq_ce !== ce || irq_ue !== ue) fail($sformatf("%s: irq_ce %b irq_ue %b, expected %b %b", what, irq_ce, irq_ue, ce, ue));
  endtask

  function automatic int write_of(input logic [33:0] addr);
    for (int w = write_count - 1; w >= 0 && w >= write_count - WRITE_RING; w--)
      if (write_addr[w % WRITE_RING] == addr && write_epoch[w % WRITE_RING] == epoch) return w;
    return -1;
  endfunction

  function automatic void print_statistics(input string what);
    note($sformatf("%s: %0d reads (%0d corrected, %0d uncorrectable), %0d fabric writes, %0d corrected writes, %0d DFI writes",
                   what, stat_reads, stat_corrected, stat_uncorrectable, stat_fab_writes, stat_wb_announced, stat_dfi_writes));
  endfunction

  // sustained traffic both ways

  task automatic test_workload();
    logic [31:0] status;
    start_codec();
    for (int k = 0; k < 8; k++) set_mark(16 + k, 1, (11 * k + 3) % 36);
    clear_statistics();
    read_generator = 1;
    write_generator = 1;
    wait_cycles(300);
    window_start = cycle + 1;
    window_end = window_start + 2000;
    wait_cycles(2001);
    read_generator = 0;
    write_generator = 0;
    drain();
    $display("FIGURE read_lines_per_kcycle %0d", window_reads / 2);
    $display("FIGURE write_lines_per_kcycle %0d", window_writes / 2);
    $display("FIGURE fabric_write_lines_per_kcycle %0d", window_fab_writes / 2);
    print_statistics("workload");
    check_writeback_counters("workload");
    check_line_counters("workload");
    apb_read(REG_IRQ_STATUS, status);
    if (status[1:0] != {stat_uncorrectable > 0, stat_corrected > 0})
      fail($sformatf("IRQ_STATUS %0h after the workload", status));
    wait_irq(0, stat_uncorrectable > 0, "workload");
  endtask

  // error patterns at every device, pairs, marks and the line of R8

  function automatic logic [31:0] saturated_entry(input int place, input int device);
    return 32'({1'b1, 6'(device)}) << (7 + 7 * place);
  endfunction

  // one read per line, each checked for its write-back
  task automatic expect_writebacks(input logic [33:0] lines[$], input bit expected[$], input string what);
    int first;
    first = read_count - lines.size();
    foreach (lines[k]) begin
      int i;
      i = (first + k) % READ_RING;
      if (reads[i].addr != lines[k]) fail($sformatf("%s: read %0d is of another line", what, k));
      else if (reads[i].wb_seen != expected[k])
        fail($sformatf("%s: line %0d (status %0d, devices %0d/%0d) %s", what, k, reads[i].result.status, reads[i].result.device0,
                       reads[i].result.device1, expected[k] ? "not written back" : "written back"));
    end
  endtask

  task automatic saturated_list_case();
    logic [33:0] lines[$];
    bit expected[$];
    logic [31:0] queued_before, queued;
    int first;

    // lists written over APB, in each place of the entry
    set_ctrl(CTRL_WRITEBACK | CTRL_IRQ_UE);
    apb_read(REG_WB_COUNT, queued_before);
    set_mark(40, 0, 0, saturated_entry(0, 12));
    set_mark(41, 1, 30, saturated_entry(1, 12) | saturated_entry(2, 25));
    lines = '{fresh_line(40), fresh_line(40), fresh_line(40), fresh_line(40), fresh_line(41), fresh_line(41), fresh_line(41)};
    expected = '{0, 0, 1, 1, 0, 0, 1};
    read_line(lines[0], device_error(0, 12, random_symbol()));
    read_line(lines[1], device_error(0, 12, random_symbol()) ^ device_error(1, 12, random_symbol()));
    read_line(lines[2], device_error(1, 25, random_symbol()));
    read_line(lines[3], device_error(0, 12, random_symbol()) ^ device_error(1, 25, random_symbol()));
    read_line(lines[4], device_error(0, 30, random_symbol()) ^ device_error(0, 12, random_symbol()));
    read_line(lines[5], device_error(1, 30, random_symbol()) ^ device_error(1, 25, random_symbol()));
    read_line(lines[6], device_error(0, 30, random_symbol()) ^ device_error(1, 7, random_symbol()));
    drain();
    expect_writebacks(lines, expected, "saturated list");
    apb_read(REG_WB_COUNT, queued);
    if (queued - queued_before != 3) fail($sformatf("saturated list: WB_COUNT rose by %0d, expected 3", queued - queued_before));

    // the list of the lookup at read issue decides, not the one at the exit
    set_mark(42, 0, 0);
    lines.delete();
    expected.delete();
    lines.push_back(fresh_line(42));
    expected.push_back(1);
    read_line(lines[0], device_error(0, 9, random_symbol()), 0, 0, 1200);
    wait_issued(read_count + 1);
    set_mark(42, 0, 0, saturated_entry(0, 9));
    lines.push_back(fresh_line(42));
    expected.push_back(0);
    read_line(lines[1], device_error(1, 9, random_symbol()));
    wait_issued(read_count + 1);
    lines.push_back(fresh_line(42));
    expected.push_back(0);
    read_line(lines[2], device_error(0, 9, random_symbol()), 0, 0, 1200);
    wait_issued(read_count + 1);
    set_mark(42, 0, 0);
    lines.push_back(fresh_line(42));
    expected.push_back(1);
    read_line(lines[3], device_error(1, 9, random_symbol()));
    drain(6000);
    first = read_count - 4;
    if (reads[first % READ_RING].dfi <= reads[(first + 1) % READ_RING].issue ||
        reads[(first + 2) % READ_RING].dfi <= reads[(first + 3) % READ_RING].issue)
      fail("saturated list at lookup: a long read came back before the list changed");
    expect_writebacks(lines, expected, "saturated list at lookup");
  endtask

  // counts that saturate fill the three places of the list, and a fourth device keeps its write-backs
  task automatic saturation_order_case();
    int devices [4];
    logic [31:0] data;
    devices = '{7, 8, 10, 11};
    set_mark(43, 0, 0);
    foreach (devices[n]) begin
      for (int k = 0; k < 8; k++) read_line(fresh_line(43), device_error(k % 2, devices[n], random_symbol()), cycle + 12 * k);
      drain();
      wait_cycles(20);
    end
    read_mark(43, data);
    if (data != (saturated_entry(0, 7) | saturated_entry(1, 8) | saturated_entry(2, 10)))
      fail($sformatf("mark entry 43 is %0h, expected devices 7, 8 and 10 in the saturated list", data));
    saturated_list[43] = '0;
    saturated_list[43][7] = 1;
    saturated_list[43][8] = 1;
    saturated_list[43][10] = 1;
    for (int n = 0; n < 4; n++) read_line(fresh_line(43), device_error(0, devices[n], random_symbol()));
    drain();
    for (int n = 0; n < 4; n++)
      if (reads[(read_count - 4 + n) % READ_RING].wb_seen != (n == 3))
        fail($sformatf("device %0d with its count saturated: %s", devices[n], n == 3 ? "not written back with the list full" :
                       "written back"));
  endtask

  task automatic test_inject();
    logic [33:0] lines[$];
    logic [31:0] data;
    logic [127:0] counts;
    int first;
    int marks [6];
    start_codec();
    check_code_vectors();
    clear_statistics();

    // one device in memory, repaired by the write-back
    first = read_count;
    for (int c = 0; c < 3; c++)
      for (int d = 0; d < 36; d++) begin
        logic [33:0] addr;
        addr = fresh_line();
        if (c < 2) corrupt_line(addr, device_error(c, d, random_symbol()));
        else corrupt_line(addr, device_error(0, d, random_symbol()) ^ device_error(1, d, random_symbol()));
        lines.push_back(addr);
        read_line(addr);
      end
    drain();
    check_writebacks(first, "single device");
    foreach (lines[k]) read_line(lines[k]);
    drain();
    for (int id = read_count - lines.size(); id < read_count; id++)
      if (reads[id % READ_RING].result.status != 2'd0) fail("a repaired line does not read clean");

    // every pair in one codeword
    for (int d = 0; d < 36; d++)
      for (int e = d + 1; e < 36; e++) begin
        int codeword;
        codeword = $urandom_range(0, 1);
        read_line(fresh_line(), device_error(codeword, d, random_symbol()) ^ device_error(codeword, e, random_symbol()));
      end
    drain();
    for (int id = read_count - 630; id < read_count; id++)
      if (reads[id % READ_RING].result.status != 2'd3) fail("a two-device line is not uncorrectable in the model");

    // marks alone, plus one and plus two
    marks = '{0, 9, 16, 17, 34, 35};
    foreach (marks[k]) set_mark(64 + k, 1, marks[k]);
    first = read_count;
    foreach (marks[k]) begin
      read_line(fresh_line(64 + k), device_error(0, marks[k], random_symbol()) ^ device_error(1, marks[k], random_symbol()));
      read_line(fresh_line(64 + k), device_error(1, marks[k], random_symbol()));
      for (int d = 0; d < 36; d++)
        for (int c = 0; c < 2; c++)
          if (d != marks[k])
            read_line(fresh_line(64 + k), device_error(0, marks[k], random_symbol()) ^ device_error(1, marks[k], random_symbol()) ^
                                          device_error(c, d, random_symbol()));
      for (int n = 0; n < 20; n++) begin
        int d, e, codeword;
        codeword = $urandom_range(0, 1);
        do d = $urandom_range(0, 35);
        while (d == marks[k]);
        do e = $urandom_range(0, 35);
        while (e == marks[k] || e == d);
        read_line(fresh_line(64 + k), device_error(codeword, marks[k], random_symbol()) ^
                                      device_error(codeword, d, random_symbol()) ^ device_error(codeword, e, random_symbol()));
      end
    end
    drain();
    check_writebacks(first, "marks");
    for (int id = first; id < read_count; id++) begin
      int i;
      i = id % READ_RING;
      if (reads[i].result.status == 2'd0) fail("model: a marked line with errors reads clean");
    end
    read_code_vectors(marks);

    // random three-device patterns, whatever the code makes of them
    for (int n = 0; n < 100; n++) begin
      int codeword;
      codeword = $urandom_range(0, 1);
      read_line(fresh_line(), device_error(codeword, $urandom_range(0, 11), random_symbol()) ^
                              device_error(codeword, $urandom_range(12, 23), random_symbol()) ^
                              device_error(codeword, $urandom_range(24, 35), random_symbol()));
    end
    drain();

    // device 9 alone in codeword 0, devices 9 and 22 in codeword 1
    begin
      logic [33:0] addr;
      logic [575:0] pattern;
      pattern = device_error(0, 9, 8'h5a) ^ device_error(1, 9, 8'h3c) ^ device_error(1, 22, 8'h81);
      addr = fresh_line(100);
      corrupt_line(addr, pattern);
      read_line(addr);
      drain();
      if (reads[last_read() % READ_RING].wb_seen || reads[last_read() % READ_RING].result.status != 2'd3)
        fail("R8 line: written back or not uncorrectable");
      read_line(addr);
      drain();
      if (reads[last_read() % READ_RING].result.status != 2'd3 || reads[last_read() % READ_RING].wb_seen)
        fail("R8 line: not uncorrectable when read again");

      // the same line with device 9 marked is corrected and repaired
      set_mark(101, 1, 9);
      addr = fresh_line(101);
      corrupt_line(addr, pattern);
      read_line(addr);
      drain();
      if (!reads[last_read() % READ_RING].wb_seen || reads[last_read() % READ_RING].result.status != 2'd2)
        fail("R8 line with the mark: not corrected with the mark and written back");
      read_line(addr);
      drain();
      if (reads[last_read() % READ_RING].result.status != 2'd0) fail("R8 line with the mark: not clean after the write-back");
    end
    check_line_counters("inject");
    check_writeback_counters("inject", 1);

    // threshold marking, device 5 of rank and bank 120 in codeword 0 only
    set_ctrl(CTRL_WRITEBACK | CTRL_IRQ_UE | CTRL_AUTO_MARK);
    apb_write(REG_MARK_THRESHOLD, 32'd4);
    for (int n = 0; n < 4; n++) begin
      if (n == 3) begin
        read_mark(120, data);
        if (data[6]) fail($sformatf("rank and bank 120 marked after three events: %0h", data));
      end
      read_line(fresh_line(120), device_error(0, 5, random_symbol()));
      drain();
    end
    wait_cycles(50);
    read_mark(120, data);
    if (data[6:0] != {1'b1, 6'd5}) fail($sformatf("rank and bank 120 not marked at device 5 after four events: %0h", data));
    mark_valid[120] = data[6];
    mark_device[120] = data[5:0];
    read_counts(120, counts);
    if (counts[3 * 5 +: 3] != 3'd4) fail($sformatf("count of device 5 in rank and bank 120 is %0d, expected 4", counts[15 +: 3]));
    read_line(fresh_line(120), device_error(0, 5, random_symbol()) ^ device_error(1, 5, random_symbol()) ^
                               device_error(1, 20, random_symbol()));
    drain();
    if (reads[last_read() % READ_RING].result.status != 2'd2) fail("model: marked line after threshold not status 2");

    // a saturated second device in a marked rank and bank is no longer written back
    set_mark(121, 1, 3);
    for (int n = 0; n < 9; n++) begin
      read_line(fresh_line(121), device_error(0, 7, random_symbol()));
      drain();
      wait_cycles(20);
      if (n < 7 && !reads[last_read() % READ_RING].wb_seen) fail($sformatf("event %0d of device 7: no write-back", n + 1));
      if (n >= 7 && reads[last_read() % READ_RING].wb_seen)
        fail($sformatf("event %0d of device 7: written back with its count saturated", n + 1));
    end
    read_mark(121, data);
    if (data[6:0] != {1'b1, 6'd3} || data[13:7] != {1'b1, 6'd7})
      fail($sformatf("mark entry of rank and bank 121 is %0h, expected mark 3 and saturated device 7", data));
    read_counts(121, counts);
    if (counts[3 * 7 +: 3] != 3'd7) fail($sformatf("count of device 7 in rank and bank 121 is %0d", counts[21 +: 3]));
    check_line_counters("inject");

    // every device as the mark, with a second device one locator bit away in either codeword
    set_ctrl(CTRL_WRITEBACK | CTRL_IRQ_UE);
    for (int m = 0; m < 36; m++) set_mark(m, 1, m);
    first = read_count;
    for (int m = 0; m < 36; m++)
      for (int b = 0; b < 6; b++)
        for (int c = 0; c < 2; c++)
          if ((m ^ (1 << b)) < 36)
            read_line(fresh_line(m), device_error(0, m, random_symbol()) ^ device_error(1, m, random_symbol()) ^
                                     device_error(c, m ^ (1 << b), random_symbol()));
    drain();
    for (int id = first; id < read_count; id++)
      if (reads[id % READ_RING].result.status != 2'd2) fail("model: a line with the mark and one other device is not status 2");

    // saturated-device lists
    saturated_list_case();
    saturation_order_case();
  endtask

  // ordering hazards R1, R2 and R3

  task automatic r1_case(input int offset, input bit with_write, output int read_id, output int write_id);
    logic [33:0] addr;
    int base;
    addr = fresh_line();
    base = cycle + 8;
    read_line(addr, one_device(), base, offset < 0);
    if (with_write) write_line(addr, base + offset);
    drain();
    read_id = find_read(addr);
    write_id = with_write ? write_of(addr) : -1;
  endtask

  task automatic test_r1();
    int read_id, write_id;
    int announce;
    int expected_queued, expected_cancelled;
    logic [31:0] queued, cancelled;
    clear_counters();
    clear_statistics();
    r1_case(0, 0, read_id, write_id);
    if (!reads[read_id % READ_RING].wb_seen) begin
      fail("R1 reference line was not written back");
      return;
    end
    announce = reads[read_id % READ_RING].wb_cycle - reads[read_id % READ_RING].dfi;
    note($sformatf("R1: write-back announced %0d cycles after the DFI data", announce));
    expected_queued = 1;
    expected_cancelled = 0;
    for (int offset = -4; offset <= 8 + announce + 2; offset++) begin
      int accept, dfi;
      bit seen;
      r1_case(offset, 1, read_id, write_id);
      if (write_id < 0) begin
        fail("R1: the demand write was not accepted");
        continue;
      end
      accept = write_accept[write_id % WRITE_RING];
      dfi = reads[read_id % READ_RING].dfi;
      seen = reads[read_id % READ_RING].wb_seen;
      if (accept != reads[read_id % READ_RING].issue + offset)
        note($sformatf("R1 offset %0d: write accepted %0d cycles after cmd_rd", offset, accept - reads[read_id % READ_RING].issue));
      if (seen != (accept >= dfi + announce))
        fail($sformatf("R1: demand write accepted %0d cycles after the DFI data, write-back %s", accept - dfi,
                       seen ? "announced" : "missing"));
      if (accept >= dfi + 9) expected_queued++;
      if (accept >= dfi + 9 && accept < dfi + announce) expected_cancelled++;
    end
    apb_read(REG_WB_COUNT, queued);
    apb_read(REG_CANCEL_COUNT, cancelled);
    if (queued != 32'(expected_queued) || cancelled != 32'(expected_cancelled))
      fail($sformatf("R1: WB_COUNT %0d CANCEL_COUNT %0d, expected %0d and %0d", queued, cancelled, expected_queued,
                     expected_cancelled));
  endtask

  task automatic test_r2();
    for (int gap = 0; gap <= 5; gap++) begin
      logic [33:0] addr;
      int handshake;
      int id;
      addr = fresh_line();
      wq_ready_mode = READY_LOW;
      write_line(addr);
      while (!(wq_pending && wq_addr == addr)) @(negedge clk);
      handshake = cycle + 2;
      wq_ready_pulse = handshake;
      hold_writes = gap <= 2;
      read_line(addr, one_device(), handshake + gap, gap <= 2);
      wait_cycles(gap + 3);
      hold_writes = 0;
      wq_ready_mode = READY_ALWAYS;
      drain();
      id = find_read(addr);
      if (write_handshake[write_of(addr) % WRITE_RING] != handshake || reads[id % READ_RING].issue != handshake + gap)
        fail($sformatf("R2 gap %0d: handshake in %0d, read in %0d, planned %0d and %0d", gap,
                       write_handshake[write_of(addr) % WRITE_RING], reads[id % READ_RING].issue, handshake, handshake + gap));
      if (gap <= 2 && reads[id % READ_RING].wb_seen) fail($sformatf("R2: read %0d cycles after the handshake written back", gap));
      if (gap >= 3 && !reads[id % READ_RING].wb_seen)
        fail($sformatf("R2: read %0d cycles after the handshake not written back", gap));
    end
  endtask

  // two corrected lines with the announcement channel held
  task automatic r3_setup(output logic [33:0] first, output logic [33:0] second);
    int start;
    wq_ready_mode = READY_LOW;
    first = fresh_line();
    second = fresh_line();
    read_line(first, one_device(), cycle + 2);
    read_line(second, one_device(), cycle + 3);
    start = cycle;
    while (!(wq_pending && wq_addr == first && wq_corrected)) begin
      @(negedge clk);
      if (cycle - start > 100) begin
        fail("R3: the first write-back never reached cmd_wq");
        return;
      end
    end
    wait_cycles(4);
  endtask

  task automatic r3_case(input string name, input int write_line_index, input int write_offset, input int pulse_offset,
                         input bit first_seen, input bit second_seen, input int cancels);
    logic [33:0] first, second;
    logic [31:0] cancels_before, cancels_after;
    int t;
    apb_read(REG_CANCEL_COUNT, cancels_before);
    r3_setup(first, second);
    t = cycle + 3;
    write_line(write_line_index == 0 ? first : second, t + write_offset);
    if (pulse_offset > -100) wq_ready_pulse = t + pulse_offset;
    wait_cycles(12);
    if (write_accept[write_of(write_line_index == 0 ? first : second) % WRITE_RING] != t + write_offset)
      fail($sformatf("R3 %s: demand write not accepted in the planned cycle", name));
    wq_ready_mode = READY_ALWAYS;
    drain();
    if (reads[find_read(first) % READ_RING].wb_seen != first_seen)
      fail($sformatf("R3 %s: first write-back %s", name, first_seen ? "missing" : "announced"));
    if (reads[find_read(second) % READ_RING].wb_seen != second_seen)
      fail($sformatf("R3 %s: second write-back %s", name, second_seen ? "missing" : "announced"));
    apb_read(REG_CANCEL_COUNT, cancels_after);
    if (cancels_after - cancels_before != 32'(cancels))
      fail($sformatf("R3 %s: CANCEL_COUNT rose by %0d, expected %0d", name, cancels_after - cancels_before, cancels));
  endtask

  // every entry popped, the last one of the line kept
  task automatic pop_log_entry(input logic [33:0] addr, output logic [63:0] entry, output bit found);
    logic [31:0] count;
    found = 0;
    entry = '0;
    apb_read(REG_LOG_COUNT, count);
    for (int k = 0; k < int'(count); k++) begin
      logic [63:0] word;
      apb_read(REG_LOG_LO, word[31:0]);
      apb_read(REG_LOG_HI, word[63:32]);
      if (word[33:0] == addr) begin
        entry = word;
        found = 1;
      end
    end
  endtask

  // a scrub request for one line and a demand write 'offset' cycles after its DFI data, then scrub disabled
  task automatic scrub_one_line(input logic [33:0] addr, input int offset);
    int count;
    int start;
    apb_write(REG_SCRUB_START_LO, addr[31:0]);
    apb_write(REG_SCRUB_START_HI, 32'(addr[33:32]));
    apb_write(REG_SCRUB_END_LO, addr[31:0]);
    apb_write(REG_SCRUB_END_HI, 32'(addr[33:32]));
    apb_write(REG_SCRUB_INTERVAL, 32'd400);
    count = read_count;
    start = cycle;
    set_ctrl(ctrl | CTRL_SCRUB);
    while (read_count == count && cycle - start < 1000) @(negedge clk);
    write_line(addr, reads[last_read() % READ_RING].issue + 8 + offset);
    set_ctrl(ctrl & ~CTRL_SCRUB);
    if (read_count == count || !reads[last_read() % READ_RING].scrub) fail("no scrub read of the line");
  endtask

  // A demand write accepted in cycle 'offset' of a corrected line, cycle 0 being its DFI cycle. Up to
  // cycle 8 the line is stale and never queued. Its write-back stores in cycle 9, in which no fabric
  // write is accepted, and is announced in that cycle while the order is empty, so a write from
  // cycle 10 on follows it.
  task automatic exit_write_case(input bit scrub, input int offset);
    logic [33:0] addr;
    logic [31:0] queued_before, cancelled_before, queued, cancelled;
    logic [63:0] entry;
    bit found;
    bit queue_expected;
    int id, w, dfi;
    string name;
    name = $sformatf("%s line with a demand write in its cycle %0d", scrub ? "scrub" : "demand", offset);
    queue_expected = offset >= 9;
    drain();
    apb_read(REG_WB_COUNT, queued_before);
    apb_read(REG_CANCEL_COUNT, cancelled_before);
    addr = fresh_line();
    corrupt_line(addr, device_error(1, offset, random_symbol()));
    if (scrub) begin
      scrub_one_line(addr, offset);
    end else begin
      read_line(addr, '0, cycle + 3);
      wait_issued(read_count + 1);
      write_line(addr, reads[last_read() % READ_RING].issue + 8 + offset);
    end
    id = last_read();
    dfi = reads[id % READ_RING].issue + 8;
    drain();

    w = write_of(addr);
    if (w < 0 || write_accept[w % WRITE_RING] != dfi + offset || reads[id % READ_RING].dfi != dfi) begin
      fail($sformatf("%s: write accepted in cycle %0d of the line, DFI data %0d cycles after cmd_rd", name,
                     w < 0 ? -1 : write_accept[w % WRITE_RING] - reads[id % READ_RING].dfi, reads[id % READ_RING].dfi - reads[id % READ_RING].issue));
      return;
    end
    if (reads[id % READ_RING].result.status != 2'd1) fail($sformatf("%s: model status %0d", name, reads[id % READ_RING].result.status));
    if (reads[id % READ_RING].wb_seen != queue_expected)
      fail($sformatf("%s: write-back %s", name, queue_expected ? "not announced" : "announced"));
    apb_read(REG_WB_COUNT, queued);
    apb_read(REG_CANCEL_COUNT, cancelled);
    if (queued - queued_before != 32'(queue_expected) || cancelled - cancelled_before != 0)
      fail($sformatf("%s: WB_COUNT rose by %0d and CANCEL_COUNT by %0d, expected %0d and 0", name, queued - queued_before,
                     cancelled - cancelled_before, queue_expected));
    pop_log_entry(addr, entry, found);
    if (!found) fail($sformatf("%s: no log entry", name));
    else if (entry[55:54] != 2'd1 || entry[56] != scrub || entry[57] || entry[58] != !queue_expected)
      fail($sformatf("%s: log entry %0h, expected status 1, scrub %0d, not dropped, stale %0d", name, entry, scrub,
                     !queue_expected));

    // the line holds the demand data
    read_line(addr);
    drain();
    id = last_read();
    if (reads[id % READ_RING].result.status != 2'd0 || reads[id % READ_RING].result.data != write_data[w % WRITE_RING])
      fail($sformatf("%s: the line does not read back clean with the demand data", name));
  endtask

  // A corrected line's write-back stores in its cycle 9 and waits at the head of the announcement
  // order behind a demand write that cmd_wq holds with its ready low. A demand write to the line in
  // the cycle of the next ready pulse cancels the write that cmd_wq would load at that edge.
  task automatic cancel_load_case();
    logic [33:0] addr, other;
    logic [31:0] queued_before, cancelled_before, dropped_before, queued, cancelled, dropped;
    int id, w, dfi, first;
    bit next_seen;
    drain();
    apb_read(REG_WB_COUNT, queued_before);
    apb_read(REG_CANCEL_COUNT, cancelled_before);
    apb_read(REG_WB_DROP_COUNT, dropped_before);
    announcements.delete();
    log_announcements = 1;
    addr = fresh_line();
    other = fresh_line();
    corrupt_line(addr, device_error(0, 20, random_symbol()));
    wq_ready_mode = READY_LOW;
    read_line(addr, '0, cycle + 3);
    wait_issued(read_count + 1);
    id = last_read();
    dfi = reads[id % READ_RING].issue + 8;
    write_line(other, dfi + 2);
    wq_ready_pulse = dfi + 12;
    write_line(addr, dfi + 12);
    wait_cycles(dfi + 20 - cycle);
    wq_ready_mode = READY_ALWAYS;
    drain();
    log_announcements = 0;

    w = write_of(addr);
    if (w < 0 || write_accept[w % WRITE_RING] != dfi + 12) fail("cancel at load: write not accepted in cycle 12 of the line");
    if (reads[id % READ_RING].wb_seen) fail("cancel at load: the cancelled write-back was announced");
    apb_read(REG_WB_COUNT, queued);
    apb_read(REG_CANCEL_COUNT, cancelled);
    if (queued - queued_before != 1 || cancelled - cancelled_before != 1)
      fail($sformatf("cancel at load: WB_COUNT rose by %0d and CANCEL_COUNT by %0d, expected 1 and 1", queued - queued_before,
                     cancelled - cancelled_before));
    next_seen = 0;
    foreach (announcements[k]) begin
      if (announcements[k].addr == addr && announcements[k].corrected)
        fail($sformatf("cancel at load: corrected write of the line announced in cycle %0d", announcements[k].cycle));
      if (!next_seen && announcements[k].cycle >= dfi + 12 && announcements[k].addr != other) begin
        next_seen = 1;
        if (announcements[k].corrected || announcements[k].addr != addr)
          fail($sformatf("cancel at load: the next announcement is %0h (corrected %0d), expected the demand write",
                         announcements[k].addr, announcements[k].corrected));
      end
    end
    if (!next_seen) fail("cancel at load: no announcement after the cancel");

    // every corrected slot filled with the announcements held, the cancelled one among them
    wq_ready_mode = READY_LOW;
    first = read_count;
    for (int k = 0; k < 32; k++) read_line(fresh_line(), device_error(k % 2, k, random_symbol()));
    wait_issued(first + 32);
    wait_cycles(30);
    apb_read(REG_WB_COUNT, queued_before);
    apb_read(REG_WB_DROP_COUNT, dropped);
    if (queued_before - queued != 32 || dropped != dropped_before)
      fail($sformatf("cancel at load: %0d of 32 write-backs queued and %0d dropped with every corrected slot free",
                     queued_before - queued, dropped - dropped_before));
    wq_ready_mode = READY_ALWAYS;
    drain();
    for (int k = first; k < first + 32; k++)
      if (!reads[k % READ_RING].wb_seen) fail($sformatf("cancel at load: write-back %0d of 32 not announced", k - first));
  endtask

  // Writes offered in every cycle while the scheduler holds cmd_wq_ready low, with a read of each
  // write's line issued in the cycle after the write would be accepted.
  task automatic recent_full_case(input int line_count);
    logic [33:0] lines [24];
    int first_write, first_read, start, accepted, stale_reads;
    string name;
    name = $sformatf("recent-write set with %0d lines", line_count);
    drain();
    wq_ready_mode = READY_LOW;
    for (int k = 0; k < line_count; k++) lines[k] = fresh_line();
    first_write = write_count;
    first_read = read_count;
    start = cycle + 3;
    for (int k = 0; k < 24; k++) write_line(lines[k % line_count], start);
    for (int k = 0; k < 24; k++) read_line(lines[k % line_count], device_error(k % 2, 35 - k, random_symbol()), start + k + 1, 1);
    wait_cycles(80);
    accepted = write_count - first_write;
    note($sformatf("%s: %0d writes accepted with cmd_wq_ready low", name, accepted));
    // ready in cycle c needs RECENT_MARGIN entries free of the writes accepted up to cycle c-2
    if (accepted > RECENT_WRITES - RECENT_MARGIN + 2 || accepted == 0)
      fail($sformatf("%s: %0d writes accepted in cycles %0d to %0d with the announcements held, at most %0d expected", name,
                     accepted, write_accept[first_write % WRITE_RING], write_accept[(write_count - 1) % WRITE_RING],
                     RECENT_WRITES - RECENT_MARGIN + 2));
    for (int k = 0; k < accepted; k++)
      if (write_accept[(first_write + k) % WRITE_RING] != start + k)
        note($sformatf("%s: write %0d accepted in cycle %0d, planned %0d", name, k, write_accept[(first_write + k) % WRITE_RING],
                       start + k));
    wq_ready_mode = READY_ALWAYS;
    drain();

    stale_reads = 0;
    for (int id = first_read; id < first_read + 24; id++) begin
      int i;
      bit covered;
      i = id % READ_RING;
      covered = 0;
      for (int k = 0; k < accepted; k++)
        if (write_addr[(first_write + k) % WRITE_RING] == reads[i].addr && write_accept[(first_write + k) % WRITE_RING] < reads[i].issue)
          covered = 1;
      if (covered) stale_reads++;
      if (covered && reads[i].wb_seen)
        fail($sformatf("%s: read of %0h in cycle %0d written back over an unannounced write", name, reads[i].addr, reads[i].issue));
    end
    if (stale_reads < accepted) fail($sformatf("%s: only %0d reads followed an accepted write", name, stale_reads));

    // the lines end with the newest demand data
    first_read = read_count;
    for (int k = 0; k < line_count; k++) read_line(lines[k]);
    drain();
    for (int k = 0; k < line_count; k++) begin
      int i;
      i = (first_read + k) % READ_RING;
      if (reads[i].result.status != 2'd0 || reads[i].result.data != write_data[write_of(lines[k]) % WRITE_RING])
        fail($sformatf("%s: line %0h does not hold its last demand write", name, lines[k]));
    end
  endtask

  task automatic test_hazards();
    start_codec();

    // exit edge and cancel at load
    exit_write_case(0, 6);
    exit_write_case(0, 7);
    exit_write_case(0, 8);
    exit_write_case(0, 10);
    exit_write_case(1, 8);
    exit_write_case(1, 10);
    cancel_load_case();

    // recent-write set with cmd_wq held
    recent_full_case(24);
    recent_full_case(3);

    test_r1();
    test_r2();
    r3_case("write to the held line", 0, 0, -100, 1, 1, 0);
    r3_case("write to the queued line", 1, 0, -100, 1, 0, 1);
    r3_case("write to the queued line in the take cycle", 1, 0, 0, 1, 0, 1);
    r3_case("write to the held line in the take cycle", 0, 0, 0, 1, 1, 0);
    r3_case("write to the queued line count_before the take cycle", 1, -1, 0, 1, 0, 1);
    r3_case("write to the queued line after the take cycle", 1, 1, 0, 1, 1, 0);
    clear_statistics();
  endtask

  // read return alignment and fabric stalls

  task automatic r4_pattern();
    int base;
    base = cycle + 4;
    for (int k = 0; k < 6; k++) read_line(fresh_line(), one_device(), base + k);
    for (int k = 6; k < 12; k++) read_line(fresh_line(), '0, base + k);
  endtask

  task automatic test_stall();
    int first;
    int returned;
    start_codec();
    clear_statistics();

    first = read_count;
    r4_pattern();
    drain();
    for (int id = first + 6; id < first + 12; id++)
      if (reads[id % READ_RING].predicted != reads[id % READ_RING].dfi + 10) fail("R4: a clean line was expected on the short path");

    rd_ready_mode = READY_LOW;
    returned = stat_returned;
    r4_pattern();
    wait_cycles(60);
    if (stat_returned != returned) fail("R4: lines returned while the fabric was stalled");
    rd_ready_mode = READY_ALWAYS;
    drain();

    // every credit spent while stalled
    rd_ready_mode = READY_LOW;
    for (int k = 0; k < CREDITS; k++) begin
      int kind;
      kind = $urandom_range(0, 2);
      read_line(POOL_BASE + 34'($urandom_range(32, 4095)), kind == 0 ? '0 : kind == 1 ? one_device() : two_devices());
    end
    wait_cycles(120);
    if (credits != 0 || outstanding != CREDITS) fail($sformatf("%0d reads outstanding while stalled", outstanding));
    rd_ready_mode = READY_ALWAYS;
    drain();

    // random stalls with traffic both ways
    rd_ready_mode = READY_RANDOM;
    rd_ready_percent = 50;
    wq_ready_mode = READY_RANDOM;
    wq_ready_percent = 70;
    phy_delay_max = 14;
    read_generator = 1;
    write_generator = 1;
    write_percent = 50;
    wait_cycles(1500);
    read_generator = 0;
    write_generator = 0;
    wait_cycles(40);
    rd_ready_mode = READY_ALWAYS;
    wq_ready_mode = READY_ALWAYS;
    drain();
    print_statistics("stall");
    check_writeback_counters("stall");
    check_line_counters("stall");
  endtask

  // both ways at full rate with every read corrected, then the corrected slots exhausted

  // With fab_wr_ready high in cycle c, every bank had four free demand slots after edge c-1. A slot
  // stored in cycle s is taken at edge s+1, and one named by cmd_wr in cycle t is free from cycle t+2.
  function automatic void check_demand_room(input int first_write, input int from_cycle, input int to_cycle,
                                            input string what);
    int worst [2];
    worst = '{0, 0};
    for (int c = from_cycle; c < to_cycle && c - ready_log_start < READY_LOG; c++) begin
      int held [2];
      held = '{0, 0};
      for (int w = first_write; w < write_count; w++) begin
        int k;
        k = w % WRITE_RING;
        if (write_epoch[k] != epoch || write_slot[k] < 0) continue;
        if (write_accept[k] + 2 <= c - 2 && (write_free[k] < 0 || write_free[k] >= c)) held[write_slot[k] / 64]++;
      end
      for (int b = 0; b < 2; b++) begin
        if (held[b] > worst[b]) worst[b] = held[b];
        if (ready_log[c - ready_log_start] && held[b] > DEMAND_SLOTS - 4)
          fail($sformatf("%s: fab_wr_ready high in cycle %0d with %0d of the %0d demand slots of bank %0d taken", what, c,
                         held[b], DEMAND_SLOTS, b));
      end
    end
    note($sformatf("%s: at most %0d and %0d demand slots taken in banks 0 and 1", what, worst[0], worst[1]));
  endfunction

  // The scheduler writes only the slots of the banks not held. Writes go to distinct lines, since
  // writes of one line must reach DFI in announced order.
  task automatic bank_fill_case(input logic [1:0] held, input logic [1:0] released, input string what);
    int first_write, start, accepted_held, accepted_released;
    drain();
    first_write = write_count;
    for (int k = 0; k < READY_LOG; k++) ready_log[k] = 0;
    start = cycle + 1;
    ready_log_start = start;
    hold_banks = held;
    for (int k = 0; k < 140; k++) write_line(fresh_line(), start + 2);
    wait_cycles(250);
    accepted_held = write_count - first_write;

    // the other bank read on DFI while the held one stays full
    hold_banks = held & ~released;
    wait_cycles(150);
    accepted_released = write_count - first_write;
    hold_banks = 2'b00;
    drain();
    note($sformatf("%s: %0d writes accepted with banks %b held, %0d with banks %b held, 140 after the release", what,
                   accepted_held, held, accepted_released, held & ~released));
    if (accepted_held >= 140) fail($sformatf("%s: fab_wr_ready never fell with the slots of banks %b held", what, held));
    check_demand_room(first_write, start, cycle, what);
    ready_log_start = -1;
  endtask

  // Fabric writes offered in every cycle beside a stream of reads of one kind. Only lines that can
  // be written back cost a fabric cycle: 0 clean, 1 errors at the mark only, 2 one codeword
  // corrected and the other uncorrectable, 3 a device in the saturated list, 4 kinds 2 and 3
  // alternating with lines that can be written back.
  task automatic ready_cost_case(input int kind);
    int first_read, first_dfi, last_dfi, low, costly;
    string name;
    name = $sformatf("fabric write cost of read kind %0d", kind);
    drain();
    first_read = read_count;
    costly = 0;
    for (int k = 0; k < 100; k++) begin
      logic [575:0] error;
      int rank_bank;
      rank_bank = 90;
      case (kind)
        0: error = '0;
        1: begin
          rank_bank = 91;
          error = device_error(k % 2, 14, random_symbol()) ^ ((k % 3 == 0) ? device_error(1 - k % 2, 14, random_symbol()) : '0);
        end
        2: error = device_error(0, k % 36, random_symbol()) ^ two_devices_in(1);
        3: begin
          rank_bank = 92;
          error = device_error(k % 2, 27, random_symbol());
        end
        default: begin
          if (k % 3 == 0) begin
            error = device_error(k % 2, 3 + k % 30, random_symbol());
            costly++;
          end else if (k % 3 == 1) begin
            error = device_error(1, k % 36, random_symbol()) ^ two_devices_in(0);
          end else begin
            rank_bank = 92;
            error = device_error(k % 2, 27, random_symbol());
          end
        end
      endcase
      read_line(fresh_line(rank_bank), error, cycle + 30);
    end
    for (int k = 0; k < 150; k++) write_line(fresh_line(), cycle + 20);
    for (int k = 0; k < READY_LOG; k++) ready_log[k] = 0;
    ready_log_start = cycle + 1;
    drain();
    first_dfi = reads[first_read % READ_RING].dfi;
    last_dfi = reads[(first_read + 99) % READ_RING].dfi;
    low = 0;
    for (int c = first_dfi + 9; c <= last_dfi + 9; c++) if (!ready_log[c - ready_log_start]) low++;
    note($sformatf("%s: fab_wr_ready low in %0d of %0d cycles, %0d lines can be written back", name, low,
                   last_dfi - first_dfi + 1, costly));
    if (last_dfi - first_dfi != 99) fail($sformatf("%s: the reads were not back to back", name));
    if (low != costly) fail($sformatf("%s: fab_wr_ready low in %0d cycles, expected %0d", name, low, costly));
    ready_log_start = -1;
  endtask

  // Lines that can be written back, 16 cycles apart, with a fabric write offered in every cycle and
  // withdrawn when refused. Some lines turn stale by a write to the line in the cycle given (cycle 0
  // being the DFI cycle), up to the exit in cycle 8. Only a write-back that is stored costs a fabric
  // cycle, so a stale line leaves fab_wr_ready high throughout.
  task automatic stale_cost_case();
    int offsets [6];
    logic [33:0] lines [12];
    int dfi [12];
    int first_read, first_write, start, stop, low, stored, accepted;
    logic [31:0] queued_before, dropped_before, cancelled_before, queued, dropped, cancelled;
    string name;
    offsets = '{-100, -4, 2, 6, 7, 8};
    name = "fabric write cost of stale lines";
    drain();
    apb_read(REG_WB_COUNT, queued_before);
    apb_read(REG_WB_DROP_COUNT, dropped_before);
    apb_read(REG_CANCEL_COUNT, cancelled_before);
    first_read = read_count;
    first_write = write_count;
    start = cycle + 30;
    for (int k = 0; k < 12; k++) begin
      lines[k] = fresh_line(93);
      dfi[k] = start + 8 + 16 * k;
      if (device_events[93][k] >= 6) fail($sformatf("%s: device %0d of rank and bank 93 is close to saturation", name, k));
      read_line(lines[k], device_error(k % 2, k, random_symbol()), dfi[k] - 8, 0, 8);
    end
    stop = dfi[11] + 16;

    // one write offered per cycle, the stale writes in their planned cycles
    for (int c = start; c <= stop; c++) begin
      logic [33:0] addr;
      addr = fresh_line();
      for (int k = 0; k < 12; k++) if (offsets[k % 6] > -100 && c == dfi[k] + offsets[k % 6]) addr = lines[k];
      write_line(addr, c, c);
    end
    for (int k = 0; k < READY_LOG; k++) ready_log[k] = 0;
    ready_log_start = start;
    drain();

    low = 0;
    for (int c = start; c <= stop; c++) if (!ready_log[c - start]) low++;
    accepted = write_count - first_write;
    stored = 0;
    for (int k = 0; k < 12; k++) begin
      int i, w;
      string line_name;
      i = (first_read + k) % READ_RING;
      line_name = offsets[k % 6] > -100 ? $sformatf("%s: line %0d, stale by a write in its cycle %0d", name, k, offsets[k % 6])
                                        : $sformatf("%s: line %0d, not stale", name, k);
      if (reads[i].addr != lines[k] || reads[i].dfi != dfi[k] || reads[i].result.status != 2'd1 || reads[i].mark_valid ||
          reads[i].saturated != '0) begin
        fail($sformatf("%s: DFI data in cycle %0d, planned %0d, status %0d", line_name, reads[i].dfi, dfi[k],
                       reads[i].result.status));
        continue;
      end
      if (reads[i].wb_seen) stored++;
      if (offsets[k % 6] == -100) begin
        if (!reads[i].wb_seen) fail($sformatf("%s: no write-back", line_name));
        continue;
      end
      w = write_of(lines[k]);
      if (w < 0 || write_accept[w % WRITE_RING] != dfi[k] + offsets[k % 6]) begin
        fail($sformatf("%s: the write to the line was not accepted in that cycle (fab_wr_ready %0d)", line_name,
                       ready_log[dfi[k] + offsets[k % 6] - start]));
        continue;
      end
      if (reads[i].wb_seen) fail($sformatf("%s: written back", line_name));
      for (int c = dfi[k]; c <= dfi[k] + 12; c++)
        if (!ready_log[c - start]) fail($sformatf("%s: fab_wr_ready low in its cycle %0d", line_name, c - dfi[k]));
    end

    apb_read(REG_WB_COUNT, queued);
    apb_read(REG_WB_DROP_COUNT, dropped);
    apb_read(REG_CANCEL_COUNT, cancelled);
    note($sformatf("%s: fab_wr_ready low in %0d of %0d cycles, %0d writes accepted, %0d write-backs announced, WB_COUNT rose by %0d",
                   name, low, stop - start + 1, accepted, stored, queued - queued_before));
    if (dropped != dropped_before || cancelled != cancelled_before)
      fail($sformatf("%s: WB_DROP_COUNT rose by %0d and CANCEL_COUNT by %0d", name, dropped - dropped_before,
                     cancelled - cancelled_before));
    if (low != stored || queued - queued_before != 32'(stored))
      fail($sformatf("%s: fab_wr_ready low in %0d cycles, %0d write-backs stored (WB_COUNT rose by %0d)", name, low, stored,
                     queued - queued_before));
    if (accepted + low != stop - start + 1)
      fail($sformatf("%s: %0d of %0d offered writes accepted", name, accepted, stop - start + 1));
    ready_log_start = -1;
  endtask

  function automatic logic [575:0] two_devices_in(input int codeword);
    int first, second;
    first = $urandom_range(0, 35);
    do second = $urandom_range(0, 35);
    while (second == first);
    return device_error(codeword, first, random_symbol()) ^ device_error(codeword, second, random_symbol());
  endfunction

  task automatic test_fullrate();
    logic [31:0] queued, dropped;
    int first;
    start_codec();
    clear_statistics();
    workload_mix = 1;
    read_generator = 1;
    write_generator = 1;
    wait_cycles(1500);
    read_generator = 0;
    write_generator = 0;
    drain();
    print_statistics("full rate");
    check_writeback_counters("full rate");
    check_line_counters("full rate");

    clear_counters();
    clear_statistics();
    wq_ready_mode = READY_LOW;
    first = read_count;
    for (int k = 0; k < 60; k++) read_line(fresh_line(), one_device());
    wait_issued(first + 60);
    wait_cycles(40);
    apb_read(REG_WB_COUNT, queued);
    apb_read(REG_WB_DROP_COUNT, dropped);
    note($sformatf("announcements held: WB_COUNT %0d WB_DROP_COUNT %0d", queued, dropped));
    if (queued > 32 || queued + dropped != 60)
      fail($sformatf("announcements held: %0d queued and %0d dropped of 60 write-backs with 32 corrected slots", queued, dropped));
    wq_ready_mode = READY_ALWAYS;
    drain();
    check_writeback_counters("announcements held");

    // demand slots of one bank held by the scheduler
    bank_fill_case(2'b10, 2'b00, "bank 1 held");
    bank_fill_case(2'b11, 2'b01, "both banks held, then bank 0 written");
    bank_fill_case(2'b11, 2'b10, "both banks held, then bank 1 written");

    // fabric cycles lost to write-backs
    set_mark(91, 1, 14);
    set_mark(92, 0, 0, saturated_entry(0, 27));
    for (int kind = 0; kind < 5; kind++) ready_cost_case(kind);
    stale_cost_case();
  endtask

  // clk domain reset

  task automatic reset_in_traffic(input string what);
    int start;
    bit pending;
    start = cycle;
    while (!(fab_wr_ready === 1'b1 && fab_wr_valid && cmd_wq_valid === 1'b1) && cycle - start < 200) @(negedge clk);
    @(posedge clk);
    #0.3;
    pending = (fab_wr_ready === 1'b1) || (cmd_wq_valid === 1'b1) || (fab_rd_valid === 1'b1) || (cmd_rd_credit === 1'b1);
    if (!pending) note($sformatf("%s: no handshake pending when rst_n asserted", what));
    read_generator = 0;
    write_generator = 0;
    assert_core_reset();
    garbage_inputs = 1;
    #30.0;
    rst_n = 1;
    @(negedge clk);
    garbage_inputs = 0;
  endtask

  // the first read and write after the ports open, both clean lines
  task automatic first_access(input string what);
    int first;
    first = read_count;
    read_line(POOL_BASE + 34'($urandom_range(0, 4095)));
    write_line(POOL_BASE + 34'($urandom_range(0, 4095)));
    wait_open();
    wait_cycles(4);
    if (read_count <= first || reads[first % READ_RING].issue != open_cycle + 1)
      fail($sformatf("%s: first read not issued in the cycle after the first credit", what));
    drain();
  endtask

  function automatic bit handshake_pending(input int kind);
    case (kind)
      0: return fab_rd_valid === 1'b1 && cmd_wq_valid === 1'b1 && cmd_scrub_valid === 1'b1 && fab_wr_ready === 1'b1 &&
                fab_wr_valid === 1'b1;
      1: return cmd_rd_credit === 1'b1 && credit_burst > 0 && credit_burst < CREDITS - 8;
      default: return dfi_wrdata_en === 1'b1 && fab_rd_valid === 1'b1 && fab_wr_ready === 1'b1 && fab_wr_valid === 1'b1;
    endcase
  endfunction

  // rst_n at its minimum length, asserted 'phase' ns after a clk edge in a cycle with the handshakes of
  // 'kind' pending: 0 every port stalled, 1 the credits after opening, 2 DFI write data and both fabric ports
  task automatic reset_pending(input int kind, input real phase);
    int start;
    int first_write;
    logic [33:0] lost[$];
    logic [31:0] data;
    string name;
    string pending;
    if (kind == 0) pending = "every port stalled";
    else if (kind == 1) pending = "credits after opening";
    else pending = "DFI write data";
    name = $sformatf("rst_n %0.2f ns into a cycle with %s", phase, pending);
    workload_mix = 0;
    first_write = write_count;
    start = cycle;
    if (kind == 0) begin
      apb_write(REG_SCRUB_START_LO, POOL_BASE[31:0]);
      apb_write(REG_SCRUB_START_HI, 32'(POOL_BASE[33:32]));
      apb_write(REG_SCRUB_END_LO, POOL_BASE[31:0] + 32'd15);
      apb_write(REG_SCRUB_END_HI, 32'(POOL_BASE[33:32]));
      apb_write(REG_SCRUB_INTERVAL, 32'd2);
      scrub_ready_percent = 0;
      rd_ready_mode = READY_LOW;
      wq_ready_mode = READY_LOW;
      set_ctrl(CTRL_WRITEBACK | CTRL_IRQ_UE | CTRL_SCRUB);

      // writes start late, since cmd_wq held low soon fills the recent-write set
      start = cycle;
      read_generator = 1;
      while (!(fab_rd_valid === 1'b1 && cmd_scrub_valid === 1'b1) && cycle - start < 200) @(negedge clk);
      write_generator = 1;
    end else begin
      if (kind == 1) core_reset(30.0);
      read_generator = 1;
      write_generator = 1;
    end

    start = cycle;
    forever begin
      @(posedge clk);
      #(phase);
      if (handshake_pending(kind)) break;
      if (cycle - start > 800) begin
        fail($sformatf("%s: the handshakes never came", name));
        break;
      end
    end
    read_generator = 0;
    write_generator = 0;
    assert_core_reset();
    garbage_inputs = 1;
    #30.0;
    rst_n = 1;
    @(negedge clk);
    garbage_inputs = 0;
    rd_ready_mode = READY_ALWAYS;
    wq_ready_mode = READY_ALWAYS;
    scrub_ready_percent = 100;
    workload_mix = 0;

    // writes accepted before the reset that never reached DRAM
    for (int w = first_write; w < write_count; w++)
      if (!write_done[w % WRITE_RING]) lost.push_back(write_addr[w % WRITE_RING]);
    wait_open();
    apb_expect(REG_CTRL, {27'h0, CTRL_RESET}, $sformatf(" after %s", name));
    apb_expect(REG_SCRUB_START_LO, 32'h0, $sformatf(" after %s", name));
    apb_expect(REG_SCRUB_END_LO, 32'h0, $sformatf(" after %s", name));
    apb_expect(REG_SCRUB_INTERVAL, 32'd1024, $sformatf(" after %s", name));
    apb_expect(REG_WB_COUNT, 32'h0, $sformatf(" after %s", name));
    set_ctrl(CTRL_WRITEBACK | CTRL_IRQ_UE);

    // the lines read back without the lost data
    note($sformatf("%s: %0d accepted writes lost", name, lost.size()));
    foreach (lost[k]) read_line(lost[k]);
    drain();
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    logic error;
    bit completed;
    logic [127:0] counts;
    int dirty_marks [6];
    int dirty_counts [3];
    dirty_marks = '{0, 5, 6, 128, 200, 255};
    dirty_counts = '{0, 7, 255};

    // reset with inputs toggling, and a register write while the tables clear
    garbage_inputs = 1;
    fork
      core_reset(40.0);
      apb_reset(40.0);
    join
    wait_cycles(100);
    garbage_inputs = 0;
    apb_access(1, REG_CTRL, 32'h0, data, error, completed);
    if (!completed || !error) fail("CTRL write during the table clear did not end with pslverr");
    wait_open();
    note($sformatf("ports open %0d cycles after rst_n release", open_cycle - release_cycle));
    apb_expect(REG_CTRL, {27'h0, CTRL_RESET}, " after the write during the clear");
    apb_expect(REG_IRQ_STATUS, 32'h0, " after DFI data during reset");
    apb_expect(REG_STATUS, 32'h1);
    wait_irq(0, 0, "after reset");
    set_ctrl(CTRL_WRITEBACK | CTRL_IRQ_UE);

    // tables made dirty, the first and last entries among them
    set_mark(0, 1, 8);
    set_mark(5, 1, 3);
    set_mark(6, 1, 30);
    set_mark(128, 1, 21);
    set_mark(200, 1, 17);
    set_mark(255, 1, 35);
    for (int k = 0; k < 3; k++) begin
      read_line(fresh_line(7), device_error(0, 11, random_symbol()));
      read_line(fresh_line(0), device_error(1, 12, random_symbol()));
      read_line(fresh_line(255), device_error(0, 13, random_symbol()));
    end
    drain();
    read_counts(255, counts);
    if (counts[3 * 13 +: 3] == 3'd0) fail($sformatf("count entry 255 is %0h before the reset", counts));
    read_generator = 1;
    write_generator = 1;
    wait_cycles(200);

    apb_read(REG_IRQ_STATUS, data);
    if (data[1] !== 1'b1 || irq_ue !== 1'b1) fail("no uncorrectable line flagged before the reset");
    reset_in_traffic("first reset");
    first_access("first reset");
    wait_irq(0, 0, "after rst_n");
    apb_expect(REG_IRQ_STATUS, 32'h0, " after rst_n");
    set_ctrl(CTRL_WRITEBACK | CTRL_IRQ_UE);
    foreach (dirty_marks[k]) begin
      read_mark(dirty_marks[k], data);
      if (data != 0) fail($sformatf("mark entry %0d survived the reset: %0h", dirty_marks[k], data));
    end
    foreach (dirty_counts[k]) begin
      read_counts(dirty_counts[k], counts);
      if (counts != 0) fail($sformatf("count entry %0d survived the reset: %0h", dirty_counts[k], counts));
    end
    read_line(fresh_line(5), device_error(1, 3, random_symbol()));
    read_line(fresh_line(6), device_error(0, 12, random_symbol()));
    drain();

    // DFI data with no read outstanding, then a read that must not pair with it
    apb_write(REG_IRQ_STATUS, 32'h7);
    orphan_request = 1;
    wait_cycles(2);
    read_line(fresh_line());
    drain();
    apb_expect(REG_IRQ_STATUS, 32'h4, " after DFI data with no read");
    wait_irq(0, 1, "DFI data with no read");
    apb_write(REG_IRQ_STATUS, 32'h4);
    apb_expect(REG_IRQ_STATUS, 32'h0);
    wait_irq(0, 0, "sticky error cleared");

    // more resets at the minimum length in mid-traffic
    for (int n = 0; n < 2; n++) begin
      read_generator = 1;
      write_generator = 1;
      workload_mix = 0;
      wait_cycles(150 + 37 * n);
      reset_in_traffic($sformatf("reset %0d", n + 2));
      first_access($sformatf("reset %0d", n + 2));
      set_ctrl(CTRL_WRITEBACK | CTRL_IRQ_UE);
    end

    // scan shift with both resets low, then functional traffic; the shift scrambles the flops of
    // both domains, so both resets follow it
    read_generator = 0;
    write_generator = 0;
    drain();
    assert_core_reset();
    presetn = 0;
    apb_psel = 0;
    apb_penable = 0;
    garbage_inputs = 1;
    @(negedge clk);
    scan_en = 1;
    test_mode = 1;
    for (int k = 0; k < 100; k++) begin
      scan_in = $urandom;
      @(negedge clk);
    end
    scan_en = 0;
    test_mode = 0;
    #30.0;
    rst_n = 1;
    presetn = 1;
    @(negedge clk);
    garbage_inputs = 0;
    first_access("reset after scan shift");
    set_ctrl(CTRL_WRITEBACK | CTRL_IRQ_UE);

    // each kind of pending handshake, at several points of the cycle
    reset_pending(0, 0.05);
    reset_pending(0, 0.6);
    reset_pending(1, 0.3);
    reset_pending(1, 0.85);
    reset_pending(2, 0.3);
    reset_pending(2, 0.85);
    print_statistics("reset_core");
  endtask

  // APB domain reset, resets during APB transfers

  task automatic make_log_entries(input int count, inout logic [33:0] expected[$]);
    for (int k = 0; k < count; k++) begin
      logic [33:0] addr;
      addr = fresh_line();
      expected.push_back(addr);
      read_line(addr, two_devices());
    end
    drain();
  endtask

  task automatic test_reset_apb();
    logic [31:0] data;
    logic error;
    bit completed;
    logic [33:0] log_expected[$];
    logic [31:0] interval;
    int log_count;
    start_codec();

    // presetn alone in mid-traffic, then an access in its first cycle
    workload_mix = 2;
    read_generator = 1;
    write_generator = 1;
    fork
      apb_access(0, REG_ID, '0, data, error, completed);
      begin
        #25.0;
        apb_reset(30.0);
      end
    join
    apb_expect(REG_ID, 32'hDDDC_0001, " in the first cycle after presetn");
    apb_expect(REG_CTRL, {27'h0, CTRL_WRITEBACK | CTRL_IRQ_UE});
    wait_cycles(100);
    read_generator = 0;
    write_generator = 0;
    workload_mix = 0;
    drain();

    // interrupt outputs low through presetn, back after it, status kept
    read_line(fresh_line(), two_devices());
    drain();
    wait_irq(0, 1, "uncorrectable line");
    fork
      apb_reset(30.0);
      begin
        @(posedge pclk);
        #0.5;
        if (irq_ue !== 1'b0) fail("irq_ue high after a pclk edge in presetn");
      end
    join
    wait_irq(0, 1, "after presetn");
    apb_write(REG_IRQ_STATUS, 32'h7);
    wait_irq(0, 0, "status cleared");

    // apb_pready falls as presetn asserts
    fork
      apb_access(0, REG_CTRL, '0, data, error, completed);
      begin
        wait (apb_pready === 1'b1);
        #1.0;
        apb_reset(30.0);
      end
    join
    apb_expect(REG_ID, 32'hDDDC_0001, " after presetn in the ready cycle");

    // both resets together at the minimum length
    fork
      core_reset(30.0);
      apb_reset(30.0);
    join
    apb_access(1, REG_CTRL, 32'h1, data, error, completed);
    if (!completed || !error) fail("CTRL write in the first cycle after both resets did not end with pslverr");
    wait_open();
    apb_expect(REG_CTRL, {27'h0, CTRL_RESET});
    set_ctrl(CTRL_WRITEBACK | CTRL_IRQ_UE);

    // rst_n in each cycle of an APB write
    for (int k = 0; k <= 8; k++) begin
      fork
        begin
          apb_access(1, REG_SCRUB_INTERVAL, 32'h1230 + k, data, error, completed);
          if (!completed) fail($sformatf("APB write with rst_n in its cycle %0d did not complete", k));
        end
        begin
          @(posedge pclk);
          repeat (k) @(posedge pclk);
          #2.5;
          core_reset(30.0);
        end
      join
      wait_open();
      apb_expect(REG_SCRUB_INTERVAL, 32'd1024, $sformatf(" after rst_n in cycle %0d of a write to it", k));
      set_ctrl(CTRL_WRITEBACK | CTRL_IRQ_UE);
    end

    // presetn in each cycle of a LOG_LO read and of a write
    make_log_entries(4, log_expected);
    log_count = 4;
    interval = 32'd1024;
    for (int k = 0; k <= 8; k++) begin
      fork
        apb_access(0, REG_LOG_LO, '0, data, error, completed);
        begin
          @(posedge pclk);
          repeat (k) @(posedge pclk);
          #2.5;
          apb_reset(30.0);
        end
      join
      apb_read(REG_LOG_COUNT, data);
      if (data == 32'(log_count - 1)) begin
        void'(log_expected.pop_front());
        log_count--;
      end else if (data != 32'(log_count)) begin
        fail($sformatf("LOG_COUNT %0d after presetn in cycle %0d of a pop, expected %0d or %0d", data, k, log_count,
                       log_count - 1));
        log_count = data;
      end
      apb_read(REG_LOG_LO, data);
      if (log_expected.size() > 0 && data != log_expected[0][31:0])
        fail($sformatf("LOG_LO %0h after presetn in cycle %0d, expected the entry of %0h", data, k, log_expected[0]));
      if (log_expected.size() > 0) void'(log_expected.pop_front());
      log_count--;
      if (log_count < 2) begin
        make_log_entries(3, log_expected);
        log_count += 3;
      end

      fork
        apb_access(1, REG_SCRUB_INTERVAL, 32'h4000 + k, data, error, completed);
        begin
          @(posedge pclk);
          repeat (k) @(posedge pclk);
          #2.5;
          apb_reset(30.0);
        end
      join
      apb_read(REG_SCRUB_INTERVAL, data);
      if (data != interval && data != 32'h4000 + k)
        fail($sformatf("SCRUB_INTERVAL %0h after presetn in cycle %0d of a write", data, k));
      interval = data;
    end
  endtask

  // register map

  task automatic check_mask(input logic [11:0] addr, input logic [31:0] mask);
    apb_write(addr, 32'hFFFF_FFFF);
    apb_expect(addr, mask, " after writing ones");
    apb_write(addr, 32'h5A5A_A5A5);
    apb_expect(addr, 32'h5A5A_A5A5 & mask);
    apb_write(addr, 32'h0);
    apb_expect(addr, 32'h0);
  endtask

  // one entry at index 0 and at each single-bit index, all different
  task automatic mark_index_case();
    logic [31:0] data;
    for (int b = 0; b <= 8; b++) begin
      int index;
      index = (b == 8) ? 0 : 1 << b;
      set_mark(index, 1, b + 2, saturated_entry(0, 30 - b));
    end
    for (int b = 0; b <= 8; b++) begin
      int index;
      index = (b == 8) ? 0 : 1 << b;
      read_mark(index, data);
      if (data != ({25'h0, 1'b1, 6'(b + 2)} | saturated_entry(0, 30 - b)))
        fail($sformatf("mark entry %0d reads %0h after writes of every single-bit index", index, data));
    end
  endtask

  // Five mark writes to three entries with a demand read in every cycle, so that the buffered
  // writes cannot retire and the last one waits. The third and fourth replace buffered writes. The reads must keep going while the test thread
  // is stalled on APB, which the caller arranges.
  task automatic fill_mark_buffer(input int first_index);
    apb_write(REG_MARK_INDEX, 32'(first_index));
    apb_write(REG_MARK_DATA, {25'h0, 1'b1, 6'd20});
    apb_write(REG_MARK_CMD, 32'h1);
    apb_write(REG_MARK_INDEX, 32'(first_index + 1));
    apb_write(REG_MARK_DATA, {25'h0, 1'b1, 6'd24});
    apb_write(REG_MARK_CMD, 32'h1);
    apb_write(REG_MARK_DATA, {25'h0, 1'b1, 6'd21});
    apb_write(REG_MARK_CMD, 32'h1);
    apb_write(REG_MARK_INDEX, 32'(first_index));
    apb_write(REG_MARK_DATA, {25'h0, 1'b1, 6'd22});
    apb_write(REG_MARK_CMD, 32'h1);
    apb_write(REG_MARK_INDEX, 32'(first_index + 2));
    apb_write(REG_MARK_DATA, {25'h0, 1'b1, 6'd23});
    apb_write(REG_MARK_CMD, 32'h1);
    wait_not_busy(REG_MARK_CMD);
    mark_valid[first_index] = 1;
    mark_device[first_index] = 6'd22;
    mark_valid[first_index + 1] = 1;
    mark_device[first_index + 1] = 6'd21;
    mark_valid[first_index + 2] = 1;
    mark_device[first_index + 2] = 6'd23;
  endtask

  task automatic blocked_table_case();
    logic [127:0] counts;
    logic [31:0] data;
    logic error;
    bit completed;
    int first;

    // known counts in entries 50 and 51
    for (int k = 50; k < 52; k++) begin
      apb_write(REG_COUNT_INDEX, 32'(k));
      apb_write(REG_COUNT_CMD, 32'h2);
      wait_not_busy(REG_COUNT_CMD);
    end
    read_line(fresh_line(50), device_error(0, 4, random_symbol()));
    read_line(fresh_line(50), device_error(1, 4, random_symbol()), cycle + 20);
    read_line(fresh_line(51), device_error(0, 6, random_symbol()), cycle + 40);
    drain();
    wait_cycles(20);

    // table commands behind a waiting mark write, and lookups that must see the buffered writes
    workload_mix = 2;
    read_generator = 1;
    wait_cycles(20);
    fill_mark_buffer(52);
    first = read_count;
    read_line(fresh_line(52), device_error(0, 22, random_symbol()) ^ device_error(1, 22, random_symbol()) ^
                              device_error(0, 5, random_symbol()));
    read_line(fresh_line(53), device_error(0, 21, random_symbol()) ^ device_error(1, 9, random_symbol()));
    read_line(fresh_line(54), device_error(1, 23, random_symbol()) ^ device_error(1, 30, random_symbol()));
    apb_write(REG_COUNT_INDEX, 32'd50);
    apb_write(REG_COUNT_CMD, 32'h1);
    // the access after a waiting one must not be answered before it is performed
    fork
      begin
        apb_write(REG_COUNT_INDEX, 32'd51);
        apb_expect(REG_ID, 32'hDDDC_0001, " after a write that waited");
      end
      begin
        wait_cycles(200);
        read_generator = 0;
      end
    join
    wait_not_busy(REG_COUNT_CMD);
    note($sformatf("reads of rank and bank 52 to 54 issued in cycles %0d to %0d, after MARK_CMD read not busy",
                   reads[first % READ_RING].issue, reads[(first + 2) % READ_RING].issue));
    for (int k = 0; k < 4; k++) apb_read(REG_COUNT_DATA0 + 12'(4 * k), counts[32 * k +: 32]);
    if (counts[3 * 4 +: 3] != 3'd2 || counts[127:108] != 20'd2)
      fail($sformatf("count read of entry 50 behind a waiting mark write: %0h, expected device 4 at 2", counts));
    drain();
    for (int k = 0; k < 3; k++)
      if (reads[(first + k) % READ_RING].result.status != 2'd2)
        fail($sformatf("read of rank and bank %0d issued after its mark write: model status %0d", 52 + k,
                       reads[(first + k) % READ_RING].result.status));

    // read and clear in one command
    apb_write(REG_COUNT_CMD, 32'h3);
    wait_not_busy(REG_COUNT_CMD);
    for (int k = 0; k < 4; k++) apb_read(REG_COUNT_DATA0 + 12'(4 * k), counts[32 * k +: 32]);
    if (counts[3 * 6 +: 3] != 3'd1 || counts[127:108] != 20'd1)
      fail($sformatf("read and clear of entry 51: %0h, expected device 6 at 1", counts));
    read_counts(51, counts);
    if (counts != 0) fail($sformatf("entry 51 after the read and clear command: %0h", counts));
    for (int k = 52; k < 55; k++) begin
      read_mark(k, data);
      if (data != {25'h0, 1'b1, k == 52 ? 6'd22 : k == 53 ? 6'd21 : 6'd23})
        fail($sformatf("mark entry %0d is %0h after the buffered writes", k, data));
    end

    // presetn while a table write waits on the clk side: it is performed once, and the next access follows it
    workload_mix = 2;
    read_generator = 1;
    wait_cycles(20);
    fill_mark_buffer(56);
    apb_write(REG_COUNT_INDEX, 32'd60);
    apb_write(REG_COUNT_CMD, 32'h1);
    fork
      begin
        apb_access(1, REG_COUNT_INDEX, 32'd61, data, error, completed);
        if (completed) note("COUNT_INDEX write completed before presetn");
      end
      begin
        wait_cycles(150);
        apb_reset(30.0);
        fork
          apb_expect(REG_COUNT_INDEX, 32'd61, " after presetn during its write");
          begin
            wait_cycles(40);
            read_generator = 0;
          end
        join
      end
    join
    wait_not_busy(REG_COUNT_CMD);
    drain();
    for (int k = 52; k < 59; k++) set_mark(k, 0, 0);
    workload_mix = 0;
  endtask

  // Two distinct events per line, one line per cycle, so that events pile up in the queue. Up to
  // eight fit whatever the service rate, and each must then be counted exactly once. In a larger
  // burst every event is counted once or dropped, never lost or counted twice.
  task automatic event_burst_case(input int rank_bank, input int line_count);
    logic [127:0] counts;
    logic [31:0] merged;
    logic [31:0] dropped;
    int events;
    int counted;
    events = 2 * line_count;
    apb_write(REG_COUNT_INDEX, 32'(rank_bank));
    apb_write(REG_COUNT_CMD, 32'h2);
    wait_not_busy(REG_COUNT_CMD);
    apb_write(REG_EVENT_DROP_COUNT, 32'h0);
    apb_write(REG_EVENT_MERGE_COUNT, 32'h0);

    for (int k = 0; k < line_count; k++)
      read_line(fresh_line(rank_bank), device_error(0, 2 * k, random_symbol()) ^ device_error(1, 2 * k + 1, random_symbol()));
    drain();
    wait_cycles(30);

    read_counts(rank_bank, counts);
    apb_read(REG_EVENT_MERGE_COUNT, merged);
    apb_read(REG_EVENT_DROP_COUNT, dropped);
    note($sformatf("burst of %0d distinct events at rank and bank %0d: %0d counted, %0d merged, %0d dropped", events,
                   rank_bank, counts[127:108], merged, dropped));
    counted = 0;
    for (int d = 0; d < 36; d++) begin
      if (counts[3 * d +: 3] > ((d < events) ? 3'd1 : 3'd0))
        fail($sformatf("burst of %0d events: device %0d of rank and bank %0d counts %0d", events, d, rank_bank,
                       counts[3 * d +: 3]));
      counted += int'(counts[3 * d +: 3]);
    end
    if (counts[127:108] != 20'(counted))
      fail($sformatf("burst of %0d events: total %0d, device counts add up to %0d", events, counts[127:108], counted));
    if (merged != 0) fail($sformatf("burst of %0d distinct events: %0d merged", events, merged));
    if (32'(counted) + dropped != 32'(events))
      fail($sformatf("burst of %0d events: %0d counted and %0d dropped", events, counted, dropped));
    if (events <= 8 && dropped != 0)
      fail($sformatf("burst of %0d events: %0d dropped from a queue of eight", events, dropped));
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic error;
    bit completed;
    logic [127:0] counts;
    logic [33:0] logged[$];
    logic [1:0] logged_status[$];
    int logged_device[$];
    logic [11:0] unmapped [7];
    start_codec(CTRL_RESET);

    // reset values
    apb_expect(REG_ID, 32'hDDDC_0001);
    apb_expect(REG_CTRL, 32'h15);
    apb_expect(REG_STATUS, 32'h1);
    apb_expect(REG_IRQ_STATUS, 32'h0);
    apb_expect(REG_MARK_THRESHOLD, 32'h4);
    apb_expect(REG_SCRUB_START_LO, 32'h0);
    apb_expect(REG_SCRUB_START_HI, 32'h0);
    apb_expect(REG_SCRUB_END_LO, 32'h0);
    apb_expect(REG_SCRUB_END_HI, 32'h0);
    apb_expect(REG_SCRUB_INTERVAL, 32'd1024);
    for (logic [11:0] addr = REG_CE_COUNT; addr <= REG_SCRUB_COUNT; addr += 4) apb_expect(addr, 32'h0);
    apb_expect(REG_MARK_INDEX, 32'h0);
    apb_expect(REG_MARK_DATA, 32'h0);
    apb_expect(REG_MARK_CMD, 32'h0);
    apb_expect(REG_COUNT_INDEX, 32'h0);
    apb_expect(REG_COUNT_CMD, 32'h0);
    apb_expect(REG_LOG_COUNT, 32'h0);
    apb_expect(REG_LOG_LO, 32'h0, " with the log empty");
    wait_irq(0, 0, "after reset");

    // writable bits
    set_ctrl(CTRL_WRITEBACK | CTRL_IRQ_UE);
    check_mask(REG_MARK_THRESHOLD, 32'h7);
    apb_write(REG_MARK_THRESHOLD, 32'h4);
    check_mask(REG_SCRUB_START_LO, 32'hFFFF_FFFF);
    check_mask(REG_SCRUB_START_HI, 32'h3);
    check_mask(REG_SCRUB_END_LO, 32'hFFFF_FFFF);
    check_mask(REG_SCRUB_END_HI, 32'h3);
    check_mask(REG_SCRUB_INTERVAL, 32'hFFFF);
    apb_write(REG_SCRUB_INTERVAL, 32'd1024);
    check_mask(REG_MARK_INDEX, 32'hFF);
    check_mask(REG_MARK_DATA, 32'hFFFF_FFFF);
    check_mask(REG_COUNT_INDEX, 32'hFF);
    apb_write(REG_CTRL, 32'hFFFF_FFE0 | 32'h15);
    apb_expect(REG_CTRL, 32'h15, " after writing undefined bits");
    apb_write(REG_ID, 32'h0);
    apb_expect(REG_ID, 32'hDDDC_0001, " after a write");
    apb_write(REG_STATUS, 32'h0);
    apb_expect(REG_STATUS, 32'h1, " after a write");
    set_ctrl(CTRL_WRITEBACK | CTRL_IRQ_UE);

    // unmapped addresses
    unmapped = '{12'h04C, 12'h05C, 12'h078, 12'h07C, 12'h08C, 12'h100, 12'hFFC};
    foreach (unmapped[k]) begin
      apb_access(0, unmapped[k], '0, data, error, completed);
      if (!completed || !error) fail($sformatf("read of unmapped %0h without pslverr", unmapped[k]));
      apb_access(1, unmapped[k], 32'hFFFF_FFFF, data, error, completed);
      if (!completed || !error) fail($sformatf("write of unmapped %0h without pslverr", unmapped[k]));
    end
    apb_expect(REG_CTRL, 32'h11, " after unmapped writes");
    for (int k = 1; k < 4; k++) begin
      apb_access(0, REG_ID + 12'(k), '0, data, error, completed);
      if (!completed || !error) fail($sformatf("read of unaligned %0h without pslverr", REG_ID + 12'(k)));
      apb_access(1, REG_CTRL + 12'(k), 32'h0, data, error, completed);
      if (!completed || !error) fail($sformatf("write of unaligned %0h without pslverr", REG_CTRL + 12'(k)));
    end
    apb_expect(REG_CTRL, 32'h11, " after unaligned writes");

    // line counters, interrupts and the log
    clear_statistics();
    for (int k = 0; k < 3; k++) begin
      logic [33:0] addr;
      int device;
      addr = fresh_line();
      device = 4 * k + 1;
      read_line(addr, device_error(k % 2, device, random_symbol()));
      logged.push_back(addr);
      logged_status.push_back(2'd1);
      logged_device.push_back(device);
    end
    for (int k = 0; k < 2; k++) begin
      logic [33:0] addr;
      addr = fresh_line();
      read_line(addr, two_devices());
      logged.push_back(addr);
      logged_status.push_back(2'd3);
      logged_device.push_back(63);
    end
    drain();
    apb_expect(REG_CE_COUNT, 32'd3);
    apb_expect(REG_UE_COUNT, 32'd2);
    apb_expect(REG_WB_COUNT, 32'd3);
    apb_expect(REG_IRQ_STATUS, 32'h3);
    wait_irq(0, 1, "corrected and uncorrectable lines");
    set_ctrl(CTRL_WRITEBACK | CTRL_IRQ_UE | CTRL_IRQ_CE);
    wait_irq(1, 1, "irq_ce enabled");
    apb_write(REG_IRQ_STATUS, 32'h0);
    apb_expect(REG_IRQ_STATUS, 32'h3, " after writing zeros");
    apb_write(REG_IRQ_STATUS, 32'h1);
    apb_expect(REG_IRQ_STATUS, 32'h2);
    wait_irq(0, 1, "corrected flag cleared");
    set_ctrl(CTRL_WRITEBACK);
    wait_irq(0, 0, "irq_ue disabled");
    apb_write(REG_IRQ_STATUS, 32'h2);
    apb_expect(REG_IRQ_STATUS, 32'h0);
    set_ctrl(CTRL_WRITEBACK | CTRL_IRQ_UE);
    apb_write(REG_CE_COUNT, 32'h0);
    apb_expect(REG_CE_COUNT, 32'h0, " after the write that clears it");
    apb_expect(REG_UE_COUNT, 32'd2, " after CE_COUNT was cleared");

    apb_expect(REG_LOG_COUNT, 32'd5);
    foreach (logged[k]) begin
      logic [63:0] entry;
      apb_read(REG_LOG_LO, entry[31:0]);
      apb_read(REG_LOG_HI, entry[63:32]);
      if (entry[33:0] != logged[k] || entry[41:34] != logged[k][7:0] || entry[55:54] != logged_status[k] ||
          entry[53:48] != 6'd63 || entry[58:56] != 3'b000 || entry[63:59] != 5'b0 || entry[47:42] != 6'(logged_device[k]))
        fail($sformatf("log entry %0d is %0h, expected line %0h status %0d device %0d", k, entry, logged[k], logged_status[k],
                       logged_device[k]));
      apb_expect(REG_LOG_COUNT, 32'(4 - k));
    end
    apb_expect(REG_LOG_LO, 32'h0, " after the log was emptied");

    // nothing is written back with writeback_en clear
    set_ctrl(CTRL_IRQ_UE);
    for (int k = 0; k < 2; k++) read_line(fresh_line(), one_device());
    drain();
    apb_expect(REG_WB_COUNT, 32'd3, " with write-back disabled");
    set_ctrl(CTRL_WRITEBACK | CTRL_IRQ_UE);

    // mark table over APB, and a mark in use
    set_mark(3, 1, 10, 32'h0abc_d000);
    set_mark(250, 1, 35, 32'h0123_4000);
    read_mark(3, data);
    if (data != {25'h0157_9a0, 1'b1, 6'd10}) fail($sformatf("mark entry 3 reads %0h", data));
    read_mark(250, data);
    if (data != {25'h0024_680, 1'b1, 6'd35}) fail($sformatf("mark entry 250 reads %0h", data));
    set_mark(3, 1, 10);
    read_line(fresh_line(3), device_error(0, 10, random_symbol()) ^ device_error(0, 20, random_symbol()));
    read_line(fresh_line(3), device_error(1, 10, random_symbol()));
    drain();
    set_mark(3, 0, 0);
    set_mark(250, 0, 0);

    // count table
    for (int k = 0; k < 2; k++) begin
      read_line(fresh_line(9), device_error(0, 4, random_symbol()));
      drain();
    end
    wait_cycles(30);
    read_counts(9, counts);
    if (counts[3 * 4 +: 3] != 3'd2 || counts[127:108] != 20'd2)
      fail($sformatf("counts of rank and bank 9: %0h, expected device 4 at 2 and a total of 2", counts));
    apb_write(REG_COUNT_INDEX, 32'd9);
    apb_write(REG_COUNT_CMD, 32'h2);
    wait_not_busy(REG_COUNT_CMD);
    read_counts(9, counts);
    if (counts != 0) fail($sformatf("counts of rank and bank 9 after the clear command: %0h", counts));

    // events of one device in a burst: merged or dropped ones are counted
    clear_counters();
    for (int k = 0; k < 6; k++) read_line(fresh_line(11), device_error(0, 2, random_symbol()));
    drain();
    wait_cycles(30);
    read_counts(11, counts);
    begin
      logic [31:0] merged, dropped;
      apb_read(REG_EVENT_MERGE_COUNT, merged);
      apb_read(REG_EVENT_DROP_COUNT, dropped);
      note($sformatf("burst of six events: count %0d, merged %0d, dropped %0d", counts[6 +: 3], merged, dropped));
      if (counts[6 +: 3] > 3'd6 || 32'(counts[6 +: 3]) + merged + dropped < 6)
        fail("burst of six events: count, merges and drops do not add up");
    end

    // a full log stops and counts what it drops
    apb_expect(REG_LOG_COUNT, 32'd12);
    for (int k = 0; k < 120; k++) read_line(fresh_line(), two_devices());
    drain();
    apb_expect(REG_LOG_COUNT, 32'd128);
    apb_expect(REG_LOG_DROP_COUNT, 32'd4);

    // table addressing and commands under load
    mark_index_case();
    blocked_table_case();

    // event queue filled and drained
    event_burst_case(70, 4);
    event_burst_case(71, 12);
  endtask

  // patrol scrub

  task automatic test_scrub();
    logic [33:0] start_addr;
    logic [31:0] data;
    int requests;
    int first;
    start_codec();
    clear_statistics();
    start_addr = 34'h3_0000_0100;
    apb_write(REG_SCRUB_START_LO, start_addr[31:0]);
    apb_write(REG_SCRUB_START_HI, 32'(start_addr[33:32]));
    apb_write(REG_SCRUB_END_LO, start_addr[31:0] + 32'd11);
    apb_write(REG_SCRUB_END_HI, 32'(start_addr[33:32]));
    apb_write(REG_SCRUB_INTERVAL, 32'd6);
    corrupt_line(start_addr + 2, device_error(0, 13, random_symbol()));
    corrupt_line(start_addr + 5, device_error(1, 30, random_symbol()) ^ device_error(0, 30, random_symbol()));
    corrupt_line(start_addr + 7, device_error(1, 3, random_symbol()) ^ device_error(1, 4, random_symbol()));
    apb_expect(REG_LOG_COUNT, 32'h0);

    first = read_count;
    scrub_ready_percent = 70;
    set_ctrl(CTRL_WRITEBACK | CTRL_IRQ_UE | CTRL_SCRUB);
    while (scrub_seen.size() < 26) begin
      @(negedge clk);
      if (cycle > 20000) begin
        fail($sformatf("only %0d scrub requests", scrub_seen.size()));
        break;
      end
    end
    set_ctrl(CTRL_WRITEBACK | CTRL_IRQ_UE);
    drain();
    requests = scrub_seen.size();
    if (scrub_seen[0] != start_addr) fail($sformatf("first scrub address %0h, expected %0h", scrub_seen[0], start_addr));
    for (int k = 1; k < requests; k++) begin
      logic [33:0] next;
      next = (scrub_seen[k - 1] == start_addr + 11) ? start_addr : scrub_seen[k - 1] + 1;
      if (scrub_seen[k] != next) fail($sformatf("scrub address %0h after %0h", scrub_seen[k], scrub_seen[k - 1]));
      if (scrub_seen_raise[k] - scrub_seen_cycle[k - 1] < 5 || scrub_seen_raise[k] - scrub_seen_cycle[k - 1] > 7)
        fail($sformatf("scrub request %0d cycles after the previous transfer with SCRUB_INTERVAL 6",
                       scrub_seen_raise[k] - scrub_seen_cycle[k - 1]));
    end
    check_writebacks(first, "scrub");
    for (int id = first; id < read_count; id++) begin
      int i;
      i = id % READ_RING;
      if ((reads[i].addr == start_addr + 2 || reads[i].addr == start_addr + 5) && reads[i].issue > scrub_seen_cycle[13] &&
          reads[i].result.status != 2'd0)
        fail($sformatf("scrubbed line %0h not repaired on the second pass", reads[i].addr));
    end
    apb_expect(REG_SCRUB_COUNT, 32'(stat_scrub_done));
    check_line_counters("scrub");
    apb_read(REG_LOG_COUNT, data);
    begin
      bit found;
      found = 0;
      for (int k = 0; k < int'(data); k++) begin
        logic [63:0] entry;
        apb_read(REG_LOG_LO, entry[31:0]);
        apb_read(REG_LOG_HI, entry[63:32]);
        if (entry[33:0] == start_addr + 7 && entry[55:54] == 2'd3 && entry[56]) found = 1;
        if (!entry[56]) fail($sformatf("log entry of %0h from a scrub line without the scrub bit", entry[33:0]));
      end
      if (!found) fail("no log entry of the uncorrectable scrub line");
    end

    // requests at once for intervals 0 and 1
    for (int interval = 0; interval < 2; interval++) begin
      int seen;
      apb_write(REG_SCRUB_INTERVAL, 32'(interval));
      seen = scrub_seen.size();
      set_ctrl(CTRL_WRITEBACK | CTRL_IRQ_UE | CTRL_SCRUB);
      while (scrub_seen.size() < seen + 30) @(negedge clk);
      set_ctrl(CTRL_WRITEBACK | CTRL_IRQ_UE);
      drain();
      for (int k = seen + 1; k < seen + 30; k++)
        if (scrub_seen_raise[k] - scrub_seen_cycle[k - 1] > 2)
          fail($sformatf("scrub request %0d cycles after the previous transfer with SCRUB_INTERVAL %0d",
                         scrub_seen_raise[k] - scrub_seen_cycle[k - 1], interval));
    end
    apb_write(REG_SCRUB_INTERVAL, 32'd6);

    // no requests with scrub disabled
    requests = scrub_seen.size();
    wait_cycles(200);
    if (scrub_seen.size() != requests) fail("scrub requests with scrub disabled");

    // scrub beside demand traffic both ways
    clear_counters();
    clear_statistics();
    apb_write(REG_SCRUB_START_LO, POOL_BASE[31:0]);
    apb_write(REG_SCRUB_START_HI, 32'(POOL_BASE[33:32]));
    apb_write(REG_SCRUB_END_LO, POOL_BASE[31:0] + 32'd4095);
    apb_write(REG_SCRUB_END_HI, 32'(POOL_BASE[33:32]));
    apb_write(REG_SCRUB_INTERVAL, 32'd3);
    for (int k = 0; k < 40; k++) corrupt_line(POOL_BASE + 34'(k), device_error($urandom_range(0, 1), $urandom_range(0, 35),
                                                                                random_symbol()));
    scrub_ready_percent = 100;
    set_ctrl(CTRL_WRITEBACK | CTRL_IRQ_UE | CTRL_SCRUB);
    read_generator = 1;
    write_generator = 1;
    write_percent = 60;
    wait_cycles(800);
    read_generator = 0;
    write_generator = 0;
    set_ctrl(CTRL_WRITEBACK | CTRL_IRQ_UE);
    drain();
    apb_expect(REG_SCRUB_COUNT, 32'(stat_scrub_done));
    check_writeback_counters("scrub with traffic");
    check_line_counters("scrub with traffic");
    print_statistics("scrub");
  endtask

  // the bench's own code against the reference model's vectors
  logic [31:0] vector_count [0:1];
  logic [31:0] pair_count [0:0];
  logic [575:0] encode_vectors [0:63];
  logic [575:0] decode_vectors [0:1023];
  logic [22:0] decode_info [0:255];
  logic [575:0] pair_vectors [0:511];

  function automatic void check_code_vectors();
    int encodes, decodes, pairs;
    vector_count[0] = '0;
    vector_count[1] = '0;
    pair_count[0] = '0;
    $readmemh("tests/cases/code_count.hex", vector_count);
    $readmemh("tests/cases/code_pairs_count.hex", pair_count);
    encodes = int'(vector_count[0]);
    decodes = int'(vector_count[1]);
    pairs = int'(pair_count[0]);
    if (encodes == 0 || decodes == 0 || pairs == 0 || encodes > 32 || decodes > 256 || pairs > 512) begin
      fail("code vectors in tests/cases missing or too many");
      return;
    end
    $readmemh("tests/cases/code_encode.hex", encode_vectors);
    $readmemh("tests/cases/code_decode.hex", decode_vectors);
    $readmemh("tests/cases/code_info.hex", decode_info);
    $readmemh("tests/cases/code_pairs.hex", pair_vectors);
    for (int k = 0; k < encodes; k++)
      if (encode_line(encode_vectors[2 * k][511:0]) != encode_vectors[2 * k + 1])
        fail($sformatf("bench encoder differs from encode vector %0d", k));
    for (int k = 0; k < decodes; k++) begin
      decode_t result;
      logic [22:0] info;
      result = decode_line(decode_vectors[4 * k], decode_vectors[4 * k + 1][6], decode_vectors[4 * k + 1][5:0]);
      info = {result.status != 2'd3 && result.touched != 2'b00, result.mark_used[1], result.mark_used[0],
              result.device1 & {6{result.touched[1]}}, result.touched[1], result.device0 & {6{result.touched[0]}},
              result.touched[0], result.outcome1, result.outcome0, result.status};
      if (result.data != decode_vectors[4 * k + 2][511:0] || result.status != decode_vectors[4 * k + 3][1:0] ||
          info != decode_info[k])
        fail($sformatf("bench decoder differs from decode vector %0d: status %0d info %0h, expected %0d and %0h", k,
                       result.status, info, decode_vectors[4 * k + 3][1:0], decode_info[k]));
    end
    for (int k = 0; k < pairs; k++)
      if (decode_line(pair_vectors[k], 1'b0, 6'd0).status != 2'd3) fail($sformatf("pair vector %0d not uncorrectable", k));
    note($sformatf("code vectors: %0d encode, %0d decode and %0d pair records agree with the bench's code", encodes,
                   decodes, pairs));
  endfunction

  // a received line stored as it is, with the data that a write-back of it would carry
  function automatic void store_line(input logic [33:0] addr, input logic [575:0] line, input logic with_mark,
                                     input logic [5:0] mark);
    decode_t result;
    result = decode_line(line, with_mark, mark);
    memory_raw[addr] = line;
    memory_data[addr] = (result.status == 2'd1 || result.status == 2'd2) ? result.data : line_data(line);
  endfunction

  // vector lines through the codec, with marks limited to those already set
  task automatic read_code_vectors(input int marks [6]);
    int decodes, pairs;
    int first;
    first = read_count;
    decodes = int'(vector_count[1]);
    pairs = int'(pair_count[0]);
    for (int k = 0; k < decodes; k++) begin
      int rank_bank;
      logic [33:0] addr;
      rank_bank = decode_vectors[4 * k + 1][6] ? -1 : 130;
      foreach (marks[m]) if (decode_vectors[4 * k + 1][6] && decode_vectors[4 * k + 1][5:0] == 6'(marks[m])) rank_bank = 64 + m;
      if (rank_bank < 0) continue;
      addr = fresh_line(rank_bank);
      store_line(addr, decode_vectors[4 * k], decode_vectors[4 * k + 1][6], decode_vectors[4 * k + 1][5:0]);
      read_line(addr);
    end
    for (int k = 0; k < pairs; k++) begin
      logic [33:0] addr;
      addr = fresh_line(130);
      store_line(addr, pair_vectors[k], 1'b0, 6'd0);
      read_line(addr);
    end
    drain();
    check_writebacks(first, "code vectors");
  endtask

  // random phases of everything at once

  task automatic test_random();
    start_codec();
    for (int k = 0; k < 4; k++) set_mark(16 + k, 1, $urandom_range(0, 35));
    clear_statistics();
    apb_write(REG_SCRUB_START_LO, POOL_BASE[31:0] + 32'h100);
    apb_write(REG_SCRUB_START_HI, 32'(POOL_BASE[33:32]));
    apb_write(REG_SCRUB_END_LO, POOL_BASE[31:0] + 32'h1ff);
    apb_write(REG_SCRUB_END_HI, 32'(POOL_BASE[33:32]));
    apb_write(REG_SCRUB_INTERVAL, 32'($urandom_range(2, 20)));
    for (int phase = 0; phase < 8; phase++) begin
      rd_ready_mode = ($urandom_range(0, 1) != 0) ? READY_ALWAYS : READY_RANDOM;
      rd_ready_percent = $urandom_range(20, 95);
      wq_ready_mode = ($urandom_range(0, 1) != 0) ? READY_ALWAYS : READY_RANDOM;
      wq_ready_percent = $urandom_range(20, 95);
      scrub_ready_percent = $urandom_range(30, 100);
      phy_delay_max = $urandom_range(8, 16);
      write_percent = $urandom_range(0, 100);
      workload_mix = $urandom_range(0, 3) == 0 ? 1 : 0;
      read_generator = $urandom_range(0, 4) != 0;
      write_generator = 1;
      note($sformatf("phase %0d: read ready %0d%%, announce ready %0d%%, writes %0d%%, PHY delay 8 to %0d", phase,
                     rd_ready_mode == READY_ALWAYS ? 100 : rd_ready_percent,
                     wq_ready_mode == READY_ALWAYS ? 100 : wq_ready_percent, write_percent, phy_delay_max));
      if (phase == 2 || phase == 6) set_ctrl(CTRL_WRITEBACK | CTRL_IRQ_UE | CTRL_SCRUB);
      if (phase == 4) set_ctrl(CTRL_WRITEBACK | CTRL_IRQ_UE);
      wait_cycles($urandom_range(200, 400));
      if (phase == 5) begin
        reset_in_traffic("random reset");
        rd_ready_mode = READY_ALWAYS;
        wq_ready_mode = READY_ALWAYS;
        first_access("random reset");
        set_ctrl(CTRL_WRITEBACK | CTRL_IRQ_UE);
        clear_statistics();
      end
    end
    read_generator = 0;
    write_generator = 0;
    wait_cycles(40);
    rd_ready_mode = READY_ALWAYS;
    wq_ready_mode = READY_ALWAYS;
    set_ctrl(CTRL_WRITEBACK | CTRL_IRQ_UE);
    drain();
    print_statistics("random");
    check_writeback_counters("random");
    check_line_counters("random");
    apb_expect(REG_SCRUB_COUNT, 32'(stat_scrub_done));
  endtask

  // one process per run keeps each one small for the compiler
  initial begin
    wait (test_ready);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "inject") begin
      test_inject();
      finish_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "hazards") begin
      test_hazards();
      finish_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "stall") begin
      test_stall();
      finish_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "fullrate") begin
      test_fullrate();
      finish_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "reset_core") begin
      test_reset_core();
      finish_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "reset_apb") begin
      test_reset_apb();
      finish_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "registers") begin
      test_registers();
      finish_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "scrub") begin
      test_scrub();
      finish_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "random") begin
      test_random();
      finish_run();
    end
  end
