`timescale 1ns/1ps

// Test case loader, west-stream drivers and east-stream checker
module rpr_tb_stream
  import rpr_tb_pkg::*;
(
  input  logic        clk,
  output logic        stripe_valid,
  output logic        stripe_sof,
  output logic        stripe_sol,
  output logic [15:0] stripe_pixel,
  output logic [19:0] stripe_vector,
  output logic [4:0]  stripe_phase,
  output logic        prev_valid,
  output logic        prev_sof,
  output logic        prev_sol,
  output logic [15:0] prev_pixel,
  output logic        next_valid,
  output logic        next_sof,
  output logic        next_sol,
  output logic [15:0] next_pixel,
  input  logic        out_valid,
  input  logic        out_sof,
  input  logic        out_sol,
  input  logic [15:0] out_pixel,
  input  logic [19:0] out_vector,
  input  logic        out_replaced
);

  // case configuration
  string case_name = "";
  int cfg_lags = 0;
  int cfg_line_length = 0;
  int cfg_line_period = 0;
  int cfg_frame_lines = 0;
  int cfg_contrast_min = 0;
  int cfg_depth = 0;
  int cfg_vote_min = 0;
  int cfg_p = 0;
  int cfg_d = 0;
  int cfg_cycles = 0;

  // case contents
  stripe_beat_t stripe_q[$];
  reference_beat_t prev_q[$];
  reference_beat_t next_q[$];
  expect_beat_t expect_q[$];

  // run state
  int case_cycle = 0;
  bit case_active = 0;
  bit quiet = 0;
  bit idle_check = 0;
  int clk_cycle = 0;
  int stripe_index = 0;
  int prev_index = 0;
  int next_index = 0;
  int expect_index = 0;
  int dropped = 0;
  int lost = 0;
  int at_risk = 0;

  // throughput and latency
  int in_pixels = 0;
  int out_pixels = 0;
  int paired = 0;
  int latency_pixels = 0;
  int latency_min = 0;
  int latency_max = 0;

  // file reading
  function automatic bit content_line(string line);
    byte character;
    for (int i = 0; i < line.len(); i++) begin
      character = line.getc(i);
      if (character == "#") begin
        return 0;
      end
      if (character != " " && character != "\t" && character != "\n" && character != "\r") begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int open_file(string file);
    string path;
    int fd;
    path = $sformatf("tests/cases/%s/%s", case_name, file);
    fd = $fopen(path, "r");
    if (fd == 0) begin
      log_error($sformatf("cannot open %s", path));
    end
    return fd;
  endfunction

  function automatic bit read_config();
    int fd;
    string line;
    string key;
    int value;
    int seen;
    fd = open_file("config.txt");
    if (fd == 0) begin
      return 0;
    end
    seen = 0;
    while ($fgets(line, fd) > 0) begin
      if (!content_line(line)) begin
        continue;
      end
      if ($sscanf(line, "%s %d", key, value) != 2) begin
        log_error($sformatf("%s/config.txt: cannot read '%s'", case_name, line));
        continue;
      end
      seen++;
      case (key)
        "lags": cfg_lags = value;
        "line_length": cfg_line_length = value;
        "line_period": cfg_line_period = value;
        "frame_lines": cfg_frame_lines = value;
        "contrast_min": cfg_contrast_min = value;
        "depth": cfg_depth = value;
        "vote_min": cfg_vote_min = value;
        "p": cfg_p = value;
        "d": cfg_d = value;
        "cycles": cfg_cycles = value;
        default: begin
          seen--;
          log_note($sformatf("%s/config.txt: key %s not used", case_name, key));
        end
      endcase
    end
    $fclose(fd);
    if (seen < 10) begin
      log_error($sformatf("%s/config.txt: %0d of the 10 keys found", case_name, seen));
      return 0;
    end
    return 1;
  endfunction

  function automatic bit read_stripe();
    int fd;
    string line;
    stripe_beat_t beat;
    int cycle;
    int sof;
    int sol;
    logic [15:0] pixel;
    logic [19:0] vector;
    logic [7:0] phase;
    int last;
    fd = open_file("stripe.txt");
    if (fd == 0) begin
      return 0;
    end
    last = -1;
    while ($fgets(line, fd) > 0) begin
      if (!content_line(line)) begin
        continue;
      end
      if ($sscanf(line, "%d %d %d %h %h %h", cycle, sof, sol, pixel, vector, phase) != 6 || cycle <= last) begin
        log_error($sformatf("%s/stripe.txt: bad line '%s'", case_name, line));
        continue;
      end
      beat.cycle = cycle;
      beat.sof = sof[0];
      beat.sol = sol[0];
      beat.pixel = pixel;
      beat.vector = vector;
      beat.phase = phase[4:0];
      stripe_q.push_back(beat);
      last = cycle;
    end
    $fclose(fd);
    return 1;
  endfunction

  function automatic bit read_reference(string file, bit previous);
    int fd;
    string line;
    reference_beat_t beat;
    int cycle;
    int sof;
    int sol;
    logic [15:0] pixel;
    int last;
    fd = open_file(file);
    if (fd == 0) begin
      return 0;
    end
    last = -1;
    while ($fgets(line, fd) > 0) begin
      if (!content_line(line)) begin
        continue;
      end
      if ($sscanf(line, "%d %d %d %h", cycle, sof, sol, pixel) != 4 || cycle <= last) begin
        log_error($sformatf("%s/%s: bad line '%s'", case_name, file, line));
        continue;
      end
      beat.cycle = cycle;
      beat.sof = sof[0];
      beat.sol = sol[0];
      beat.pixel = pixel;
      if (previous) begin
        prev_q.push_back(beat);
      end else begin
        next_q.push_back(beat);
      end
      last = cycle;
    end
    $fclose(fd);
    return 1;
  endfunction

  function automatic bit read_expect();
    int fd;
    string line;
    expect_beat_t beat;
    int out_cycle;
    int in_cycle;
    int sof;
    int sol;
    logic [15:0] pixel;
    logic [19:0] vector;
    int replaced;
    logic [3:0] mask;
    int last;
    fd = open_file("expect.txt");
    if (fd == 0) begin
      return 0;
    end
    last = -1;
    while ($fgets(line, fd) > 0) begin
      if (!content_line(line)) begin
        continue;
      end
      if ($sscanf(line, "%d %d %d %d %h %h %d %h", out_cycle, in_cycle, sof, sol, pixel, vector, replaced, mask) != 8
          || out_cycle <= last) begin
        log_error($sformatf("%s/expect.txt: bad line '%s'", case_name, line));
        continue;
      end

      // the case itself must keep the constant latency
      if (in_cycle >= 0 && out_cycle - in_cycle != cfg_d) begin
        log_error($sformatf("%s/expect.txt: out_cycle %0d - in_cycle %0d is not d = %0d", case_name, out_cycle, in_cycle, cfg_d));
      end

      beat.out_cycle = out_cycle;
      beat.in_cycle = in_cycle;
      beat.sof = sof[0];
      beat.sol = sol[0];
      beat.pixel = pixel;
      beat.vector = vector;
      beat.replaced = replaced[0];
      beat.mask = mask;
      expect_q.push_back(beat);
      last = out_cycle;
    end
    $fclose(fd);
    return 1;
  endfunction

  function automatic void clear_case();
    stripe_q.delete();
    prev_q.delete();
    next_q.delete();
    expect_q.delete();
  endfunction

  function automatic bit check_config();
    bit ok;
    ok = 1;
    if (cfg_p != P_CYCLES) begin
      log_error($sformatf("%s: p is %0d, the specification's P is %0d", case_name, cfg_p, P_CYCLES));
      ok = 0;
    end
    if (cfg_d != 3 * cfg_line_period + cfg_p) begin
      log_error($sformatf("%s: d is %0d, not 3 * %0d + %0d", case_name, cfg_d, cfg_line_period, cfg_p));
      ok = 0;
    end
    if (stripe_q.size() > 0 && stripe_q[stripe_q.size() - 1].cycle > cfg_cycles) begin
      log_error($sformatf("%s: stripe beats after the last cycle %0d", case_name, cfg_cycles));
      ok = 0;
    end
    if (expect_q.size() > 0 && expect_q[expect_q.size() - 1].out_cycle > cfg_cycles) begin
      log_error($sformatf("%s: expected outputs after the last cycle %0d", case_name, cfg_cycles));
      ok = 0;
    end
    return ok;
  endfunction

  function automatic bit load_case(string name);
    bit ok;
    clear_case();
    case_name = name;
    ok = read_config();
    ok = ok && read_stripe();
    ok = ok && read_reference("prev.txt", 1);
    ok = ok && read_reference("next.txt", 0);
    ok = ok && read_expect();
    ok = ok && check_config();
    case_cycle = 0;
    $display("case %s: L %0d, T %0d, %0d stripe beats, %0d prev, %0d next, %0d expected outputs, %0d cycles",
             name, cfg_line_length, cfg_line_period, stripe_q.size(), prev_q.size(), next_q.size(),
             expect_q.size(), cfg_cycles);
    return ok;
  endfunction

  // A frame that breaks the stripe line timing and both reference windows.
  // Row 2 comes 5 cycles late, so the block row passes unchanged, and reference
  // row 0 of both streams runs past the close of its window.
  function automatic void build_status_frame(int lags);
    stripe_beat_t beat;
    reference_beat_t reference;
    expect_beat_t outcome;
    logic [19:0] vectors[4];
    int start;
    int row_start;
    clear_case();
    case_name = "status_frame";
    cfg_lags = lags;
    cfg_line_length = 64;
    cfg_line_period = 256;
    cfg_frame_lines = 4;
    cfg_contrast_min = 128;
    cfg_depth = 4;
    cfg_vote_min = 16;
    cfg_p = P_CYCLES;
    cfg_d = 3 * cfg_line_period + cfg_p;
    for (int block = 0; block < 4; block++) begin
      vectors[block] = 20'($urandom);
    end
    start = 32;

    // stripe rows and their unchanged outputs
    for (int row = 0; row < 4; row++) begin
      row_start = start + row * cfg_line_period + (row >= 2 ? 5 : 0);
      for (int column = 0; column < cfg_line_length; column++) begin
        beat.cycle = row_start + column;
        beat.sof = (row == 0 && column == 0);
        beat.sol = (column == 0);
        beat.pixel = 16'($urandom);
        beat.vector = vectors[column / 16];
        beat.phase = 5'd16;
        stripe_q.push_back(beat);
        outcome.out_cycle = beat.cycle + cfg_d;
        outcome.in_cycle = beat.cycle;
        outcome.sof = beat.sof;
        outcome.sol = beat.sol;
        outcome.pixel = beat.pixel;
        outcome.vector = beat.vector;
        outcome.replaced = 1'b0;
        outcome.mask = 4'h7;
        expect_q.push_back(outcome);
      end
    end

    // reference row 0, past the window's close
    for (int column = 0; column < cfg_line_length; column++) begin
      reference.cycle = start + cfg_line_period - 6 + column;
      reference.sof = (column == 0);
      reference.sol = (column == 0);
      reference.pixel = 16'($urandom);
      prev_q.push_back(reference);
      reference.cycle = reference.cycle + 2;
      reference.pixel = 16'($urandom);
      next_q.push_back(reference);
    end

    cfg_cycles = expect_q[expect_q.size() - 1].out_cycle + 32;
  endfunction

  // drivers
  function automatic void drive_idle();
    stripe_valid = 1'b0;
    stripe_sof = 1'b0;
    stripe_sol = 1'b0;
    stripe_pixel = 16'h0;
    stripe_vector = 20'h0;
    stripe_phase = 5'h0;
    prev_valid = 1'b0;
    prev_sof = 1'b0;
    prev_sol = 1'b0;
    prev_pixel = 16'h0;
    next_valid = 1'b0;
    next_sof = 1'b0;
    next_sol = 1'b0;
    next_pixel = 16'h0;
  endfunction

  // Every field is random junk while its valid is low, because the block must not read it.
  function automatic void drive_stripe(int cycle);
    stripe_beat_t beat;
    if (stripe_index < stripe_q.size() && stripe_q[stripe_index].cycle == cycle) begin
      beat = stripe_q[stripe_index];
      stripe_index++;
      stripe_valid = 1'b1;
      stripe_sof = beat.sof;
      stripe_sol = beat.sol;
      stripe_pixel = beat.pixel;
      stripe_vector = beat.vector;
      stripe_phase = beat.phase;
    end else begin
      stripe_valid = 1'b0;
      stripe_sof = 1'($urandom);
      stripe_sol = 1'($urandom);
      stripe_pixel = 16'($urandom);
      stripe_vector = 20'($urandom);
      stripe_phase = 5'($urandom);
    end
  endfunction

  function automatic void drive_prev(int cycle);
    reference_beat_t beat;
    if (prev_index < prev_q.size() && prev_q[prev_index].cycle == cycle) begin
      beat = prev_q[prev_index];
      prev_index++;
      prev_valid = 1'b1;
      prev_sof = beat.sof;
      prev_sol = beat.sol;
      prev_pixel = beat.pixel;
    end else begin
      prev_valid = 1'b0;
      prev_sof = 1'($urandom);
      prev_sol = 1'($urandom);
      prev_pixel = 16'($urandom);
    end
  endfunction

  function automatic void drive_next(int cycle);
    reference_beat_t beat;
    if (next_index < next_q.size() && next_q[next_index].cycle == cycle) begin
      beat = next_q[next_index];
      next_index++;
      next_valid = 1'b1;
      next_sof = beat.sof;
      next_sol = beat.sol;
      next_pixel = beat.pixel;
    end else begin
      next_valid = 1'b0;
      next_sof = 1'($urandom);
      next_sol = 1'($urandom);
      next_pixel = 16'($urandom);
    end
  endfunction

  // checker
  function automatic void check_quiet(string where);
    string diff;
    diff = "";
    if (out_valid !== 1'b0) begin
      diff = {diff, $sformatf(" out_valid expected 0 got %b", out_valid)};
    end
    if (out_sof !== 1'b0) begin
      diff = {diff, $sformatf(" out_sof expected 0 got %b", out_sof)};
    end
    if (out_sol !== 1'b0) begin
      diff = {diff, $sformatf(" out_sol expected 0 got %b", out_sol)};
    end
    if (out_pixel !== 16'h0) begin
      diff = {diff, $sformatf(" out_pixel expected 0000 got %h", out_pixel)};
    end
    if (out_vector !== 20'h0) begin
      diff = {diff, $sformatf(" out_vector expected 00000 got %h", out_vector)};
    end
    if (out_replaced !== 1'b0) begin
      diff = {diff, $sformatf(" out_replaced expected 0 got %b", out_replaced)};
    end
    if (diff != "") begin
      log_mismatch({where, ":", diff});
    end
  endfunction

  // Output pixels are paired with expected lines in order, so a latency that is
  // off by a constant still gives its real figure. Lines that were lost pair
  // with nothing.
  function automatic void note_latency(int cycle);
    int excess;
    while (paired < expect_q.size() && expect_q[paired].mask[3] && expect_q[paired].out_cycle < cycle) begin
      paired++;
    end
    if (paired < expect_q.size() && expect_q[paired].in_cycle >= 0
        && (!expect_q[paired].mask[3] || expect_q[paired].out_cycle == cycle)) begin
      excess = cycle - expect_q[paired].in_cycle - 3 * cfg_line_period;
      if (latency_pixels == 0 || excess < latency_min) begin
        latency_min = excess;
      end
      if (latency_pixels == 0 || excess > latency_max) begin
        latency_max = excess;
      end
      latency_pixels++;
    end
    paired++;
  endfunction

  function automatic string output_diff(expect_beat_t beat);
    string diff;
    diff = "";
    if (out_valid !== 1'b1) begin
      diff = $sformatf(" out_valid expected 1 got %b", out_valid);
    end else begin
      if (out_sof !== beat.sof) begin
        diff = {diff, $sformatf(" out_sof expected %b got %b", beat.sof, out_sof)};
      end
      if (out_sol !== beat.sol) begin
        diff = {diff, $sformatf(" out_sol expected %b got %b", beat.sol, out_sol)};
      end
      if (beat.mask[0] && out_pixel !== beat.pixel) begin
        diff = {diff, $sformatf(" out_pixel expected %h got %h", beat.pixel, out_pixel)};
      end
      if (beat.mask[1] && out_vector !== beat.vector) begin
        diff = {diff, $sformatf(" out_vector expected %h got %h", beat.vector, out_vector)};
      end
      if (beat.mask[2] && out_replaced !== beat.replaced) begin
        diff = {diff, $sformatf(" out_replaced expected %b got %b", beat.replaced, out_replaced)};
      end
    end
    return diff;
  endfunction

  function automatic int stripe_index_at(int cycle);
    int low;
    int high;
    int middle;
    low = 0;
    high = stripe_q.size() - 1;
    while (low <= high) begin
      middle = (low + high) / 2;
      if (stripe_q[middle].cycle == cycle) begin
        return middle;
      end
      if (stripe_q[middle].cycle < cycle) begin
        low = middle + 1;
      end else begin
        high = middle - 1;
      end
    end
    return -1;
  endfunction

  // An unchanged pixel is the stripe's own, with the vector that came with it,
  // or the expected one where the block was not to be replaced.
  function automatic bit unchanged_output(expect_beat_t beat);
    int index;
    if (out_sof !== beat.sof || out_sol !== beat.sol || out_replaced !== 1'b0) begin
      return 0;
    end
    if (!beat.replaced && beat.mask[1] && out_vector !== beat.vector) begin
      return 0;
    end
    if (beat.in_cycle < 0) begin
      return 1;
    end
    index = stripe_index_at(beat.in_cycle);
    return index >= 0 && out_pixel === stripe_q[index].pixel && out_vector === stripe_q[index].vector;
  endfunction

  function automatic void check_cycle(int cycle);
    expect_beat_t beat;
    bit expected;
    string diff;

    if (out_valid === 1'b1 && !quiet) begin
      out_pixels++;
      note_latency(cycle);
    end

    // skip what a core reset has cut off
    expected = 0;
    if (expect_index < expect_q.size() && expect_q[expect_index].out_cycle == cycle) begin
      beat = expect_q[expect_index];
      expect_index++;
      if (quiet) begin
        dropped++;
      end else begin
        expected = 1;
      end
    end
    if (!expected) begin
      check_quiet($sformatf("case cycle %0d", cycle));
      return;
    end

    // A line at risk leaves as expected, is lost or passes unchanged, and the
    // last two count. While out_valid is low the other outputs must still be 0.
    diff = output_diff(beat);
    if (beat.mask[3]) begin
      if (diff != "") begin
        lost++;
        if (out_valid !== 1'b1) begin
          check_quiet($sformatf("case cycle %0d, lost line", cycle));
        end else if (!unchanged_output(beat)) begin
          log_mismatch($sformatf("case cycle %0d, in_cycle %0d, line at risk neither as expected nor unchanged:%s",
                                 cycle, beat.in_cycle, diff));
        end
      end
      return;
    end
    if (diff != "") begin
      log_mismatch($sformatf("case cycle %0d, in_cycle %0d:%s", cycle, beat.in_cycle, diff));
    end
  endfunction

  // A core reset cuts the case off: nothing may come out from then on.
  function automatic void note_core_reset();
    quiet = 1;
  endfunction

  function automatic bit stripe_busy(int first, int last);
    foreach (stripe_q[i]) begin
      if (stripe_q[i].cycle == first) begin
        return (i + last - first < stripe_q.size()) && (stripe_q[i + last - first].cycle == last);
      end
      if (stripe_q[i].cycle > first) begin
        return 0;
      end
    end
    return 0;
  endfunction

  // A cycle in the second half of the output with a run of outputs around it,
  // and with a stripe line coming in as well where the case has one there.
  function automatic int busy_cycle(int ahead, int behind);
    int cycle;
    int fallback;
    if (expect_q.size() == 0) begin
      return cfg_cycles / 2;
    end
    fallback = expect_q[expect_q.size() / 2].out_cycle;
    for (int i = expect_q.size() / 2; i + behind < expect_q.size(); i++) begin
      cycle = expect_q[i].out_cycle;
      if (i < ahead || expect_q[i - ahead].out_cycle != cycle - ahead || expect_q[i + behind].out_cycle != cycle + behind) begin
        continue;
      end
      if (stripe_busy(cycle - ahead, cycle + behind)) begin
        return cycle;
      end
    end
    return fallback;
  endfunction

  // Cycle n is the clk cycle in which a value stands on the pins: inputs of
  // cycle n are sampled by the rising edge that ends it, outputs of cycle n are
  // driven by the rising edge that starts it. Both are handled on the falling edge.
  task automatic run_case();
    int pixels_before;
    pixels_before = out_pixels;
    quiet = 0;
    stripe_index = 0;
    prev_index = 0;
    next_index = 0;
    expect_index = 0;
    paired = 0;
    dropped = 0;
    lost = 0;
    at_risk = 0;
    foreach (expect_q[i]) begin
      at_risk += expect_q[i].mask[3];
    end
    in_pixels = in_pixels + stripe_q.size();
    case_active = 1;
    for (int cycle = 0; cycle <= cfg_cycles; cycle++) begin
      @(negedge clk);
      case_cycle = cycle;
      check_cycle(cycle);
      drive_stripe(cycle);
      drive_prev(cycle);
      drive_next(cycle);
    end
    @(negedge clk);
    drive_idle();
    case_active = 0;
    case_cycle = cfg_cycles + 1;
    if (dropped > 0) begin
      log_note($sformatf("case %s: %0d expected outputs after the core reset not checked", case_name, dropped));
    end
    if (lost > 0) begin
      log_note($sformatf("case %s: %0d outputs of lines at risk were lost or passed unchanged", case_name, lost));
    end
    $display("case %s done: %0d output pixels", case_name, out_pixels - pixels_before);
  endtask

  // outputs stay at zero while no case runs
  always @(negedge clk) begin
    clk_cycle++;
    if (idle_check && !case_active) begin
      check_quiet($sformatf("idle clk cycle %0d", clk_cycle));
    end
  end

  // figures
  function automatic void report_figures(bit throughput);
    real ratio;
    if (throughput) begin
      ratio = (in_pixels > 0) ? real'(out_pixels) / real'(in_pixels) : 0.0;
      $display("FIGURE pixels_per_cycle %0.4f", ratio);
    end
    if (latency_pixels > 0) begin
      if (latency_min != latency_max) begin
        log_error($sformatf("latency less 3T varies from %0d to %0d cycles", latency_min, latency_max));
      end
      $display("FIGURE latency_excess_cycles %0d", latency_max);
    end
  endfunction

endmodule
