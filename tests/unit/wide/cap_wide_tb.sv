// Capture unit of either product against a model of its buffer, with captures cut by a start or a core reset.
`timescale 1ps / 1ps

module cap_wide_tb;

  parameter int RANDOM_CYCLES = 6000;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #500 clk = ~clk;

  // DESIGN
  logic [7:0][13:0] lane_cap_data = '0;
  logic             word_out_valid = 1'b0;
  logic             start = 1'b0;
  logic             read = 1'b0;
  logic [1:0]       read_word = 2'd0;
  logic [9:0]       cap_addr = 10'd0;
  logic             scan_en = 1'b0;
  logic [2:0]       status;
  logic             busy;
  logic             read_ack;
  logic [31:0]      read_data;

  top_cap dut (.*);

  always @(scan_en) tic_tb_scan_pkg::scan_en = scan_en;

  // FAILURES
  int errors = 0;
  int case_errors;

  task automatic fail(input string what);
    if (errors < 20) begin
      $display("FAIL %s (at %0t ps)", what, $time);
    end
    errors++;
  endtask

  task automatic begin_case(input string name);
    case_errors = errors;
    $display("CASE %s", name);
  endtask

  task automatic end_case(input string name);
    if (errors == case_errors) begin
      $display("PASS case %s", name);
    end else begin
      $display("FAIL case %s: %0d errors", name, errors - case_errors);
    end
  endtask

  // REFERENCE MODEL
  // The wide unit writes a buffer word only with its odd partner, so a held
  // even word is lost when a start or a reset sends the pointer back to 0.
  bit           wide;
  bit           checking = 1'b0;
  logic [127:0] model_buffer [1024];
  logic [127:0] model_even;
  logic [15:0]  model_cycle;
  logic [9:0]   model_pointer;
  logic         model_busy;
  logic         model_done;
  logic         model_read_busy;
  logic         model_read_wait;
  logic [31:0]  model_read_value;
  int           words_written = 0;
  int           reads_checked = 0;
  logic [31:0]  answers [$];

  initial begin
    for (int index = 0; index < 1024; index++) begin
      model_buffer[index] = 'x;
    end
  end

  task automatic check_outputs();
    logic [31:0] expected_data;
    expected_data = model_read_wait ? model_read_value : 32'd0;
    if (busy !== model_busy) begin
      fail($sformatf("busy is %b, expected %b", busy, model_busy));
    end
    if (status !== {model_read_busy, model_done, model_busy}) begin
      fail($sformatf("status is %b, expected %b", status, {model_read_busy, model_done, model_busy}));
    end
    if (read_ack !== (model_read_wait || (read && model_busy))) begin
      fail($sformatf("read_ack is %b, expected %b", read_ack, model_read_wait || (read && model_busy)));
    end
    if (!$isunknown(expected_data) && read_data !== expected_data) begin
      fail($sformatf("read_data is %08h, expected %08h", read_data, expected_data));
    end
    if (model_read_wait) begin
      answers.push_back(read_data);
      reads_checked++;
    end
  endtask

  task automatic model_edge();
    logic         write;
    logic         issue;
    logic [127:0] word;
    write = model_busy && word_out_valid;
    issue = read && !model_busy;
    word  = {model_cycle, lane_cap_data};

    // buffer
    if (issue) begin
      model_read_value = scan_en ? 'x : model_buffer[cap_addr][32*read_word +: 32];
    end
    if (write) begin
      if (!wide) begin
        if (!scan_en) begin
          model_buffer[model_pointer] = word;
          words_written++;
        end
      end else if (!model_pointer[0]) begin
        model_even = word;
      end else if (!scan_en) begin
        model_buffer[model_pointer - 10'd1] = model_even;
        model_buffer[model_pointer] = word;
        words_written += 2;
      end
    end

    // control
    if (!rst_n) begin
      model_cycle     = 16'd0;
      model_busy      = 1'b0;
      model_done      = 1'b0;
      model_read_busy = 1'b0;
      model_read_wait = 1'b0;
      model_pointer   = 10'd0;
    end else begin
      model_cycle++;
      model_read_wait = issue;
      if (start) begin
        model_busy      = 1'b1;
        model_done      = 1'b0;
        model_read_busy = 1'b0;
        model_pointer   = 10'd0;
      end else begin
        if (read && model_busy) begin
          model_read_busy = 1'b1;
        end
        if (write && model_pointer == 10'd1023) begin
          model_busy = 1'b0;
          model_done = 1'b1;
        end
        if (write) begin
          model_pointer++;
        end
      end
    end
  endtask

  // The outputs are compared in the active region of the edge, before the
  // unit's registers take their new values.
  always @(posedge clk) begin
    if (checking) begin
      check_outputs();
    end
    model_edge();
    if (!rst_n) begin
      checking = 1'b1;
    end
  end

  // STIMULUS
  // Inputs change at the falling edge, and every strobe is low unless a task
  // sets it after calling cycle.
  task automatic cycle();
    @(negedge clk);
    for (int lane = 0; lane < 8; lane++) begin
      lane_cap_data[lane] = 14'($urandom);
    end
    word_out_valid = 1'b0;
    start = 1'b0;
    read = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) cycle();
  endtask

  task automatic core_reset(input int cycles);
    cycle();
    rst_n = 1'b0;
    idle(cycles - 1);
    cycle();
    rst_n = 1'b1;
  endtask

  task automatic start_capture();
    cycle();
    start = 1'b1;
  endtask

  // Presents words, with idle cycles among them; the last word is presented
  // in the cycle at which the task returns.
  task automatic feed(input int words, input int gap_percent);
    int sent = 0;
    while (sent < words) begin
      cycle();
      if ($urandom_range(99) >= gap_percent) begin
        word_out_valid = 1'b1;
        sent++;
      end
    end
  endtask

  // Words presented while scan_en is high are not written, nor in the wide
  // unit is the even word of a pair that is completed then.
  task automatic shift_words(input int words);
    cycle();
    scan_en = 1'b1;
    feed(words, 0);
    cycle();
    scan_en = 1'b0;
  endtask

  task automatic issue_read(input int index, input int part);
    read = 1'b1;
    cap_addr = 10'(index);
    read_word = 2'(part);
  endtask

  task automatic collect(output logic [31:0] value);
    if (answers.size() == 0) begin
      fail("a read was not answered");
      value = 'x;
    end else begin
      value = answers.pop_front();
    end
  endtask

  // READBACK
  // The register file holds cap_addr and read_word until the answer, one
  // read at a time, and the unit's read_data depends on that.
  task automatic read_part(input int index, input int part, output logic [31:0] value);
    answers.delete();
    cycle();
    issue_read(index, part);
    cycle();
    @(posedge clk);
    #1;
    collect(value);
  endtask

  task automatic dump(input string name);
    logic [31:0]  value;
    logic [127:0] word;
    for (int index = 0; index < 1024; index++) begin
      for (int part = 0; part < 4; part++) begin
        read_part(index, part, value);
        word[32*part +: 32] = value;
      end
      $display("DUMP %s %0d %032h", name, index, word);
    end
  endtask

  // COMPLETE CAPTURE WITH READS AT ITS END
  // A read in the cycle that presents the last word is refused as during any
  // capture. The next read comes in the first or the second cycle with busy
  // low and must return the last pair just written, never the words it
  // replaced.
  task automatic capture_with_end_reads(input int gap_percent, input int delay);
    logic [127:0] stale [2];
    logic [31:0]  value;
    int           part;
    stale[0] = model_buffer[1022];
    stale[1] = model_buffer[1023];

    start_capture();
    feed(1023, gap_percent);
    cycle();
    word_out_valid = 1'b1;
    issue_read(1022, 0);
    idle(delay);
    for (int index = 1023; index >= 1022; index--) begin
      part = $urandom_range(3);
      read_part(index, part, value);
      if (value !== model_buffer[index][32*part +: 32]) begin
        fail($sformatf("word %0d part %0d read at the end of the capture is %08h", index, part, value));
      end
      if (!$isunknown(stale[index - 1022]) && value === stale[index - 1022][32*part +: 32]) begin
        fail($sformatf("word %0d part %0d read at the end of the capture is the previous capture's",
                       index, part));
      end
    end
    if (model_busy || !model_done) begin
      fail("the capture did not end with word 1023");
    end
    if (status !== 3'b110) begin
      fail($sformatf("status is %b after the capture, expected 110", status));
    end
  endtask

  // RANDOM TRAFFIC
  // Starts, core resets, reads and idle cycles in any order, some of them in
  // the same cycle as a word, against the model.
  task automatic random_traffic(input int cycles);
    bit read_held = 1'b0;
    for (int count = 0; count < cycles; count++) begin
      read_held = read;
      cycle();
      word_out_valid = ($urandom_range(99) < 70);
      start = ($urandom_range(399) == 0);
      if (!read_held && $urandom_range(99) < 20) begin
        issue_read($urandom_range(1023), $urandom_range(3));
      end
      if ($urandom_range(999) == 0) begin
        rst_n = 1'b0;
      end else if (!rst_n && $urandom_range(2) == 0) begin
        rst_n = 1'b1;
      end
    end
    cycle();
    rst_n = 1'b1;
  endtask

  // SEQUENCE
  initial begin
    string       unit;
    logic [31:0] value;
    if (!$value$plusargs("unit=%s", unit) || !(unit == "wide" || unit == "base")) begin
      $display("FAIL cap_wide_tb: give +unit=wide or +unit=base");
      $finish;
    end
    wide = (unit == "wide");
    $display("unit %s", unit);

    core_reset(4);
    idle(3);

    // complete capture and readback of every part of every word
    begin_case("full_capture");
    capture_with_end_reads(0, 0);
    dump("full_capture");
    end_case("full_capture");

    // a read during the capture, words with gaps, end reads again
    begin_case("end_of_capture");
    start_capture();
    feed(40, 30);
    cycle();
    issue_read(7, 2);
    idle(3);
    if (model_read_busy !== 1'b1) begin
      fail("read_busy was not set by a read during the capture");
    end
    capture_with_end_reads(25, 1);
    dump("end_of_capture");
    end_case("end_of_capture");

    // core reset with word 100 held
    begin_case("reset_cut");
    start_capture();
    feed(101, 20);
    cycle();
    core_reset(4);
    idle(2);
    dump("reset_cut");
    end_case("reset_cut");

    // restart with word 200 held; the restarted capture ends at a pair boundary
    begin_case("start_cut");
    start_capture();
    feed(201, 20);
    idle(2);
    start_capture();
    feed(50, 20);
    cycle();
    core_reset(4);
    idle(2);
    dump("start_cut");
    end_case("start_cut");

    // restart in the cycle that presents word 300
    begin_case("start_with_word");
    start_capture();
    feed(300, 20);
    cycle();
    word_out_valid = 1'b1;
    start = 1'b1;
    feed(10, 20);
    cycle();
    core_reset(4);
    idle(2);
    dump("start_with_word");
    end_case("start_with_word");

    // core reset in the cycle that presents word 400
    begin_case("reset_with_word");
    start_capture();
    feed(400, 20);
    cycle();
    word_out_valid = 1'b1;
    rst_n = 1'b0;
    idle(3);
    cycle();
    rst_n = 1'b1;
    idle(2);
    dump("reset_with_word");
    end_case("reset_with_word");

    // a complete capture overwrites every word
    begin_case("full_again");
    capture_with_end_reads(10, 0);
    dump("full_again");
    end_case("full_again");

    // scan_en closes the enables of both macros at writes and at reads
    begin_case("shift");
    start_capture();
    feed(300, 10);
    shift_words(20);
    feed(500, 10);
    shift_words(20);
    feed(184, 10);
    cycle();
    scan_en = 1'b1;
    read_part(5, 1, value);
    read_part(700, 2, value);
    cycle();
    scan_en = 1'b0;
    for (int index = 290; index < 330; index++) begin
      read_part(index, index % 4, value);
      read_part(index + 520, index % 4, value);
    end
    end_case("shift");

    begin_case("random");
    random_traffic(RANDOM_CYCLES);
    idle(4);
    end_case("random");

    if (errors == 0) begin
      $display("PASS cap_wide_tb: unit %s, %0d words written, %0d reads checked", unit, words_written,
               reads_checked);
    end else begin
      $display("FAIL cap_wide_tb: unit %s, %0d errors", unit, errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #100ms;
    $display("FAIL cap_wide_tb: watchdog");
    $finish;
  end

endmodule
