// Serial pattern bench
`timescale 1ns / 1ps

module pattern_serial_tb;

  // A functional pattern needs no chains, and runs on the RTL as well
`ifndef PINS_ONLY
  `include "chains.svh"
  `include "flops.svh"
`endif
  `include "pattern_pins.svh"

  localparam int LISTED = 10;
  localparam int MEMORY_WORDS = 256;
  localparam int TABLES = 8;

  // Refill the memories once the chains are loaded, as the parallel bench
  // does, because the shift writes unknown words wherever an enable is set
  event fill_memories;
`ifndef PINS_ONLY
`define SCAN_FLOP(index, path, pin, inverted)
`define SCAN_MEMORY(path) \
  for (genvar address = 0; address < MEMORY_WORDS; address++) begin \
    always @(fill_memories) begin \
      force dut.path .mem[address] = {$urandom, $urandom, $urandom, $urandom}; \
      release dut.path .mem[address]; \
    end \
  end \
  always @(fill_memories) begin \
    force dut.path .rd_out = {$urandom, $urandom, $urandom, $urandom}; \
    release dut.path .rd_out; \
  end
  `include "flops.svh"
`undef SCAN_FLOP
`undef SCAN_MEMORY
`endif

  string path;
  int    file;
  int    line_number;
  int    signals;
  int    vectors;
  int    compared;
  int    wrong;
  int    end_count = -1;
  string faults;

  // Inputs held through the at-speed pair: the vector before the launch
  // pulse, and the inputs that change after it
  localparam string LAUNCH_TABLE = "atspeed";
  string before_launch;
  string previous_table;
  string previous_values;
  int    changed;

  // Each signal: its bit in the packed inputs or outputs, and its name
  int    signal_bit [$];
  bit    signal_output [$];
  bit    signal_clock [$];
  string signal_name [$];
  int    signal_scan_en = -1;
  bit    covered_in [INPUT_BITS];
  bit    covered_out [OUTPUT_BITS];

  // Waveform tables by name
  string table_name [$];
  int    table_period [$];

  function automatic void fail(string message);
    $fatal(1, "pattern_serial: FAIL: %s", message);
  endfunction

  function automatic string where();
    return $sformatf("%s line %0d", path, line_number);
  endfunction

  // Read the next line that holds words, without its comment
  function automatic bit next_line(output string words [$]);
    string text;
    int start;
    words.delete();
    while (!$feof(file)) begin
      text = "";
      if ($fgets(text, file) == 0) begin
        break;
      end
      line_number++;
      start = -1;
      for (int position = 0; position <= text.len(); position++) begin
        automatic bit blank = position == text.len() || text[position] inside {" ", "\t", "\n", 8'd13, "#"};
        if (!blank && start < 0) begin
          start = position;
        end else if (blank && start >= 0) begin
          words.push_back(text.substr(start, position - 1));
          start = -1;
        end
        if (position < text.len() && text[position] == "#") begin
          break;
        end
      end
      if (words.size()) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit parse_int(string text, output int value);
    if (text.len() == 0) begin
      return 1'b0;
    end
    for (int position = 0; position < text.len(); position++) begin
      if (!(text[position] inside {["0":"9"]})) begin
        return 1'b0;
      end
    end
    value = text.atoi();
    return 1'b1;
  endfunction

  // A signal line: a port, or one bit of a bus as name[i]
  task automatic add_signal(string words [$]);
    string name = words[2];
    string base = name;
    int    bit_index = 0;
    int    number;
    int    index;
    int    packed_bit;
    if (!parse_int(words[1], number) || number != signals || !(words[3] inside {"in", "out"})) begin
      fail($sformatf("%s: expected 'signal %0d NAME in|out'", where(), signals));
    end
    for (int position = 0; position < name.len(); position++) begin
      if (name[position] == "[") begin
        base = name.substr(0, position - 1);
        if (name[name.len() - 1] != "]" || !parse_int(name.substr(position + 1, name.len() - 2), bit_index)) begin
          fail($sformatf("%s: cannot read the signal name %s", where(), name));
        end
        break;
      end
    end
    index = port_index(base);
    if (index < 0 || PORT_OUTPUT[index] != (words[3] == "out") || bit_index >= PORT_WIDTH[index] ||
        (PORT_WIDTH[index] > 1) != (base != name)) begin
      fail($sformatf("%s: %s is no %sput pin of the level", where(), name, words[3]));
    end
    packed_bit = port_offset(index) + bit_index;
    if (PORT_OUTPUT[index] ? covered_out[packed_bit] : covered_in[packed_bit]) begin
      fail($sformatf("%s: %s is listed twice", where(), name));
    end
    if (PORT_OUTPUT[index]) begin
      covered_out[packed_bit] = 1'b1;
    end else begin
      covered_in[packed_bit] = 1'b1;
    end
    if (base == "scan_en") begin
      signal_scan_en = signals;
    end
    signal_bit.push_back(packed_bit);
    signal_output.push_back(PORT_OUTPUT[index]);
    signal_clock.push_back(base inside {"core_clk", "axi_clk"});
    signal_name.push_back(name);
    signals++;
  endtask

  // Compare the inputs of an at-speed vector with the vector before the
  // launch pulse. Only core_clk may move, because the atspeed mode leaves
  // the setup of some input ports untimed.
  task automatic check_held(string waveform, string values);
    if (waveform != LAUNCH_TABLE) begin
      return;
    end
    if (previous_table != LAUNCH_TABLE) begin
      before_launch = previous_values;
    end
    if (before_launch.len() != signals) begin
      fail($sformatf("%s: an at-speed vector with no vector before it", where()));
    end
    for (int signal = 0; signal < signals; signal++) begin
      if (signal_output[signal] || signal_name[signal] == "core_clk" || values[signal] == before_launch[signal]) begin
        continue;
      end
      changed++;
      if (changed <= LISTED) begin
        $display("pattern_serial: vector %0d (%s): input %s is %s, and %s in the vector before the launch pulse",
                 vectors, where(), signal_name[signal], values.substr(signal, signal),
                 before_launch.substr(signal, signal));
      end
    end
  endtask

  // Apply one vector: inputs at 0, scan_en at a quarter period, strobe
  // just before the rising edge at half the period, fall at its end
  task automatic apply(string waveform, string values);
    int     period_ps = -1;
    realtime period;
    logic   scan_enable;
    bit     enable_falls;
    for (int entry = 0; entry < table_name.size(); entry++) begin
      if (table_name[entry] == waveform) begin
        period_ps = table_period[entry];
      end
    end
    if (period_ps < 0) begin
      fail($sformatf("%s: no waveform table %s", where(), waveform));
    end
    if (values.len() != signals) begin
      fail($sformatf("%s: %0d values for %0d signals", where(), values.len(), signals));
    end
    period = period_ps / 1000.0;

    for (int signal = 0; signal < signals; signal++) begin
      automatic byte value = values[signal];
      if (signal_output[signal]) begin
        if (!(value inside {"L", "H", "X"})) begin
          fail($sformatf("%s: '%s' is no expected value of output %s", where(), values.substr(signal, signal),
                         signal_name[signal]));
        end
      end else if (!(value inside {"0", "1", "X"}) && !(value inside {"P", "R", "F"} && signal_clock[signal])) begin
        fail($sformatf("%s: '%s' is no value of input %s", where(), values.substr(signal, signal),
                       signal_name[signal]));
      end else if (signal == signal_scan_en) begin
        scan_enable = value == "1" ? 1'b1 : value == "0" ? 1'b0 : 1'bx;
      end else begin
        pin_in[signal_bit[signal]] = value inside {"1", "F"} ? 1'b1 : value == "X" ? 1'bx : 1'b0;
      end
    end

    #(period / 4);
    enable_falls = pin_in[signal_bit[signal_scan_en]] === 1'b1 && scan_enable === 1'b0;
    pin_in[signal_bit[signal_scan_en]] = scan_enable;
    if (enable_falls) begin
      -> fill_memories;
    end
    #(period * 0.475 - period / 4);
    for (int signal = 0; signal < signals; signal++) begin
      automatic byte value = values[signal];
      automatic logic seen;
      if (!signal_output[signal] || value == "X") begin
        continue;
      end
      seen = pin_out[signal_bit[signal]];
      compared++;
      if (seen !== (value == "H")) begin
        wrong++;
        if (wrong <= LISTED) begin
          $display("pattern_serial: vector %0d (%s): %s is %b, expected %s", vectors, where(), signal_name[signal],
                   seen, values.substr(signal, signal));
        end
      end
    end
    // Raise each pulse (P) and each rising clock (R) at half the period, and
    // drop each falling clock (F)
    #(period / 2 - period * 0.475);
    for (int signal = 0; signal < signals; signal++) begin
      if (values[signal] inside {"P", "R"}) begin
        pin_in[signal_bit[signal]] = 1'b1;
      end else if (values[signal] == "F") begin
        pin_in[signal_bit[signal]] = 1'b0;
      end
    end
    #(period / 2);
    for (int signal = 0; signal < signals; signal++) begin
      if (values[signal] == "P") begin
        pin_in[signal_bit[signal]] = 1'b0;
      end
    end
  endtask

  initial begin
    string words [$];
    int    value;
    pin_in = 'x;

    if (!$value$plusargs("vectors=%s", path)) begin
      fail("no vector file given (+vectors=FILE)");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
    end
    if (!next_line(words) || words.size() != 2 || words[0] != "vectors" || words[1] != "1") begin
      fail($sformatf("%s does not begin with 'vectors 1'", where()));
    end

    // Signals and waveform tables, then the vectors as they come
    forever begin
      if (!next_line(words)) begin
        fail($sformatf("%s is cut short after %0d vectors: no end line", path, vectors));
      end
      if (words[0] == "signal" && words.size() == 4 && vectors == 0) begin
        add_signal(words);
      end else if (words[0] == "wft" && words.size() == 3 && parse_int(words[2], value) && value >= 100) begin
        table_name.push_back(words[1]);
        table_period.push_back(value);
      end else if (words[0] == "v" && words.size() == 3) begin
        if (vectors == 0) begin
          for (int bit_index = 0; bit_index < INPUT_BITS; bit_index++) begin
            if (!covered_in[bit_index]) begin
              fail($sformatf("%s lists no signal for input bit %0d of the level", path, bit_index));
            end
          end
          for (int bit_index = 0; bit_index < OUTPUT_BITS; bit_index++) begin
            if (!covered_out[bit_index]) begin
              fail($sformatf("%s lists no signal for output bit %0d of the level", path, bit_index));
            end
          end
          if (signal_scan_en < 0) begin
            fail($sformatf("%s lists no scan_en", path));
          end
`ifdef PINS_ONLY
          $display("pattern_serial: %s: %0d signals, %0d waveform tables", path, signals, table_name.size());
`else
          $display("pattern_serial: %s: %0d signals, %0d waveform tables, %0d chains of up to %0d flops",
                   path, signals, table_name.size(), CHAINS, LENGTH.max()[0]);
`endif
        end
        check_held(words[1], words[2]);
        apply(words[1], words[2]);
        previous_table = words[1];
        previous_values = words[2];
        vectors++;
        if (vectors % 1000 == 0) begin
          $display("pattern_serial: %0d vectors applied, %0d outputs compared, %0d wrong", vectors, compared, wrong);
        end
      end else if (words[0] == "end" && words.size() == 2 && parse_int(words[1], end_count)) begin
        break;
      end else begin
        fail($sformatf("%s: cannot read '%s'", where(), words[0]));
      end
    end
    if (end_count != vectors) begin
      fail($sformatf("%s holds %0d vectors, its end line gives %0d", path, vectors, end_count));
    end
    if (next_line(words)) begin
      fail($sformatf("%s: text after the end line", where()));
    end

    if (vectors == 0) begin
      faults = {faults, ", no vector applied"};
    end
    if (compared == 0) begin
      faults = {faults, ", no output compared"};
    end
    if (wrong) begin
      faults = {faults, $sformatf(", %0d of %0d outputs compared differ from the vectors", wrong, compared)};
    end
    if (changed) begin
      faults = {faults, ", an input changes between the vector before the launch pulse and the capture pulse",
                $sformatf(" (%0d values)", changed)};
    end
    if (faults.len()) begin
      fail($sformatf("%s: %s", path, faults.substr(2, faults.len() - 1)));
    end
    $display("pattern_serial: PASS: %0d vectors of %s applied, %0d outputs compared, none wrong", vectors, path,
             compared);
    $finish;
  end

endmodule
