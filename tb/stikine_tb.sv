`timescale 1ns/1ps
// Self-checking top-level testbench of stikine_demod
module stikine_tb;
  import stikine_tb_pkg::*;

  // Ports of the design
  logic        clk_hi;
  logic        clk_lo;
  logic        rf_rst_n;
  logic [47:0] fe_data;
  logic        fe_start;
  logic [7:0]  fe_gain;
  logic        cir_valid;
  logic [8:0]  cir_addr;
  logic [63:0] cir_data;
  logic        pclk;
  logic        presetn;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        pl_ready;
  logic [7:0]  pl_data;
  logic        pl_valid;
  logic        pl_last;
  logic        clk_scan;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  stikine_demod dut (
    .clk_hi(clk_hi),
    .clk_lo(clk_lo),
    .rf_rst_n(rf_rst_n),
    .fe_data(fe_data),
    .fe_start(fe_start),
    .fe_gain(fe_gain),
    .cir_valid(cir_valid),
    .cir_addr(cir_addr),
    .cir_data(cir_data),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .pl_ready(pl_ready),
    .pl_data(pl_data),
    .pl_valid(pl_valid),
    .pl_last(pl_last),
    .clk_scan(clk_scan),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string   test_name;
  int      seed;
  realtime hi_period;
  realtime pclk_period;
  realtime pclk_phase;
  realtime scan_period;
  int      scan_clock_on;
  realtime watchdog_ns;
  int      errors;
  bit      bench_ready;
  string   window_part;
  int      part;
  int      parts;

  // Error report
  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= 8) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  // Clocks
  task automatic run_clocks();
    fork
      begin
        #(hi_period / 4.0);
        forever begin
          clk_hi = 1'b1;
          clk_lo = ~clk_lo;
          #(hi_period / 2.0);
          clk_hi = 1'b0;
          #(hi_period / 2.0);
        end
      end
      begin
        #(pclk_phase);
        forever begin
          pclk = 1'b1;
          #(pclk_period / 2.0);
          pclk = 1'b0;
          #(pclk_period / 2.0);
        end
      end
      begin
        if (scan_clock_on != 0) begin
          forever begin
            #(scan_period / 2.0);
            clk_scan = 1'b1;
            #(scan_period / 2.0);
            clk_scan = 1'b0;
            scan_in = 8'($urandom);
          end
        end
      end
    join_none
  endtask

  // ---------------------------------------------------------------------------
  // Front end, CIR port and transmitter (clk_hi)

  // CIR writes waiting for the port
  logic [8:0]  cir_queue_addr[$];
  logic [63:0] cir_queue_data[$];

  // CIR writes tied to an accepted fe_start, by cycle from the fe_start word
  bit          start_cir_on[3];
  logic [8:0]  start_cir_addr[3];
  logic [63:0] start_cir_data[3];
  int          start_cir_cycle;

  // Bench image of the CIR store and its noise floor
  int cir_i[1024];
  int cir_q[1024];
  int floor_i[1024];
  int floor_q[1024];
  bit cir_written[512];

  // Channel of the next packet
  int channel_count;
  int channel_tap[8];
  int channel_i[8];
  int channel_q[8];
  int channel_scale;

  // Transmitter state
  byte     next_amp[];
  bit      next_last_hop;
  int      next_delay;
  bit      tx_on;
  int      tx_word;
  int      tx_delay;
  int      tx_min_tap;
  byte     tx_amp[];
  int      tx_count;
  int      tx_tap[8];
  int      tx_i[8];
  int      tx_q[8];
  realtime tx_end_time;
  bit      tx_bprf;
  int      noise_on;

  // Front-end words of a model case, sent from the fe_start word on instead of the transmitter's chips
  logic [47:0] replay_words[16384];
  int          replay_count;
  bit          replay_next;
  bit          replay;

  // Times the first and the last byte of the latest packet were first offered on the stream, and whether pl_ready
  // stayed high since its fe_start
  realtime first_offered_at;
  realtime last_offered_at;
  bit      ready_full;

  // fe_start requests
  bit      start_request;
  bit      start_accept;
  bit      start_at_once;
  int      starts_driven;
  realtime start_time;
  realtime start_accepted_at;

  // Accesses in the first clk_hi cycles after rf_rst_n rises, by the number of the edge that samples them
  bit          rf_access_pending;
  realtime     rf_release_at;
  logic [8:1]  rf_start_cycles;
  bit          rf_ignored_cir;
  logic [8:0]  rf_ignored_cir_addr;
  logic [63:0] rf_ignored_cir_data;
  bit          rf_taken_cir;
  logic [8:0]  rf_taken_cir_addr;
  logic [63:0] rf_taken_cir_data;

  // AGC model. fe_gain is read while word 4 is driven (three edges after the fe_start word is sampled) and
  // eight words after each block (seven edges after its last word is sampled).
  localparam int AGC_INIT_WORD = 4;
  localparam int AGC_STEP_WORDS = 8;
  bit agc_on;
  int agc_init;
  int agc_target;
  int agc_sum;
  int agc_gain;
  int agc_sample_word;
  int agc_stop_word;
  int gain_hold;
  bit gain_hold_valid;

  function automatic int chip_noise();
    int draw;
    if (noise_on == 0)
      return 0;
    draw = $urandom_range(0, 15);
    if (draw == 0)
      return -1;
    if (draw == 1)
      return 1;
    return 0;
  endfunction

  task automatic agc_word(input int word_sum);
    if (tx_word < agc_stop_word) begin
      agc_sum += word_sum;
      if (tx_word % 64 == 63) begin
        // Block mean rounded down
        if (agc_sum / 64 > agc_target + 4)
          agc_gain = (agc_gain > 0) ? agc_gain - 1 : 0;
        else if (agc_sum / 64 < agc_target - 4)
          agc_gain = (agc_gain < 255) ? agc_gain + 1 : 255;
        agc_sum = 0;
        agc_sample_word = tx_word + AGC_STEP_WORDS;
      end
    end
  endtask

  task automatic agc_check();
    if (tx_word == agc_sample_word || tx_word == AGC_INIT_WORD) begin
      if ($isunknown(fe_gain) || int'(fe_gain) != agc_gain) begin
        fail($sformatf("fe_gain: seen %0d, expected %0d at word %0d after fe_start (AGC INIT %0d, TARGET %0d)", fe_gain,
                       agc_gain, tx_word, agc_init, agc_target));
        agc_on = 1'b0;
      end
    end
  endtask

  task automatic drive_front_end();
    logic [47:0] word;
    int chip_i;
    int chip_q;
    int chip;
    int position;
    int word_sum;
    int release_cycle;

    // Number of the edge after the release of rf_rst_n that samples the word driven now
    release_cycle = 0;
    if (rf_access_pending) begin
      release_cycle = int'($ceil(($realtime - 1.0 + hi_period - rf_release_at) / hi_period));
      if (release_cycle > 8) begin
        rf_access_pending = 1'b0;
        release_cycle = 0;
      end else if (release_cycle < 1)
        release_cycle = 0;
    end

    // fe_start
    fe_start = 1'b0;
    if (release_cycle > 0 && rf_start_cycles[release_cycle]) begin
      fe_start = 1'b1;
    end else if (start_request) begin
      fe_start = 1'b1;
      start_request = 1'b0;
      starts_driven++;
      if (start_accept) begin
        start_time = $realtime;
        start_accepted_at = $realtime - 1.0 + hi_period;
        first_offered_at = -1.0;
        last_offered_at = -1.0;
        ready_full = (ready_percent >= 100 && !stall);
        tx_bprf = rate_bprf;
        tx_amp = next_amp;
        tx_delay = next_delay;
        tx_count = channel_count;
        tx_min_tap = 1024;
        for (int p = 0; p < 8; p++) begin
          tx_tap[p] = channel_tap[p];
          tx_i[p] = channel_i[p];
          tx_q[p] = channel_q[p];
          if (p < channel_count && channel_tap[p] < tx_min_tap)
            tx_min_tap = channel_tap[p];
        end
        tx_word = 0;
        tx_on = 1'b1;
        start_cir_cycle = 0;
        replay = replay_next;
        replay_next = 1'b0;
        if (gain_hold_valid && fe_gain !== 8'(gain_hold))
          fail($sformatf("fe_gain changed between packets: held %0d, seen %0d", gain_hold, fe_gain));
        gain_hold_valid = 1'b0;
        agc_on = 1'b1;
        agc_stop_word = 1 << 30;
        agc_sum = 0;
        agc_gain = agc_init;
        agc_sample_word = -1;
      end
    end

    // CIR port
    if (start_cir_cycle >= 0 && start_cir_on[start_cir_cycle]) begin
      cir_valid = 1'b1;
      cir_addr = start_cir_addr[start_cir_cycle];
      cir_data = start_cir_data[start_cir_cycle];
      start_cir_on[start_cir_cycle] = 1'b0;
    end else if (release_cycle == 1 && rf_ignored_cir) begin
      cir_valid = 1'b1;
      cir_addr = rf_ignored_cir_addr;
      cir_data = rf_ignored_cir_data;
      rf_ignored_cir = 1'b0;
    end else if (release_cycle == 3 && rf_taken_cir) begin
      cir_valid = 1'b1;
      cir_addr = rf_taken_cir_addr;
      cir_data = rf_taken_cir_data;
      rf_taken_cir = 1'b0;
    end else if (cir_queue_addr.size() > 0) begin
      cir_valid = 1'b1;
      cir_addr = cir_queue_addr.pop_front();
      cir_data = cir_queue_data.pop_front();
    end else begin
      cir_valid = 1'b0;
      cir_addr = 9'($urandom);
      cir_data = {$urandom, $urandom};
    end
    if (start_cir_cycle >= 0)
      start_cir_cycle = (start_cir_cycle < 2) ? start_cir_cycle + 1 : -1;

    // Six chips through the channel
    word_sum = 0;
    for (int k = 0; k < 6; k++) begin
      chip_i = chip_noise();
      chip_q = chip_noise();
      if (tx_on) begin
        chip = 6 * tx_word + k;
        for (int p = 0; p < tx_count; p++) begin
          position = chip - tx_delay - tx_tap[p];
          if (position >= 0 && position < tx_amp.size()) begin
            chip_i += int'(tx_amp[position]) * tx_i[p];
            chip_q += int'(tx_amp[position]) * tx_q[p];
          end
        end
      end
      chip_i = sat4(chip_i);
      chip_q = sat4(chip_q);
      word[8 * k +: 4] = 4'(chip_i);
      word[8 * k + 4 +: 4] = 4'(chip_q);
      word_sum += magnitude(chip_i) + magnitude(chip_q);
    end

    // A model case's own words instead
    if (tx_on && replay) begin
      word = (tx_word < replay_count) ? replay_words[tx_word] : 48'b0;
      word_sum = 0;
      for (int k = 0; k < 12; k++)
        word_sum += magnitude(int'($signed(word[4 * k +: 4])));
    end
    fe_data = word;

    // AGC model and transmitter progress
    if (tx_on) begin
      if (agc_on) begin
        agc_check();
        agc_word(word_sum);
      end
      tx_word++;
      if (replay ? tx_word >= replay_count : 6 * tx_word - tx_delay - tx_min_tap >= tx_amp.size()) begin
        tx_on = 1'b0;
        agc_on = 1'b0;
        tx_end_time = $realtime;
      end
    end
  endtask

  always @(posedge clk_hi) begin
    if (bench_ready) begin
      #1;
      drive_front_end();
    end
  end

  // ---------------------------------------------------------------------------
  // Payload stream receiver and checker (pclk)

  byte unsigned expect_bytes[$];
  int           expect_length[$];
  packet_kind_t expect_kind[$];
  int           received;
  int           packets_closed;
  int           closing_bytes;
  bit           held_valid;
  bit           rf_hold_allowed;
  bit           rf_flushed;
  realtime      byte_time[$];
  bit           record_times;
  int           ready_percent;
  bit           stall;
  bit           ready_force;
  logic [7:0]   held_data;
  logic         held_last;
  bit           block_due;
  int           block_due_index;

  task automatic close_packet();
    for (int b = 0; b < expect_length[0]; b++)
      void'(expect_bytes.pop_front());
    void'(expect_length.pop_front());
    void'(expect_kind.pop_front());
    received = 0;
    rf_flushed = 1'b0;
    packets_closed++;
  endtask

  task automatic take_byte(input logic [7:0] data, input logic last);
    int length;
    packet_kind_t kind;
    if (record_times)
      byte_time.push_back($realtime);
    if (expect_length.size() == 0) begin
      fail($sformatf("pl_data: unexpected byte 0x%02x (pl_last %0b) with no packet open", data, last));
      return;
    end
    length = expect_length[0];
    kind = expect_kind[0];
    if (kind == PKT_RF_RESET && rf_flushed) begin
      if (!rf_hold_allowed && !(last && data == 8'h00))
        fail($sformatf("pl_data: byte 0x%02x after rf_rst_n emptied the FIFO (only the held byte and a closing byte may follow)", data));
      rf_hold_allowed = 1'b0;
    end
    if (!last) begin
      if (received >= length - 1)
        fail($sformatf("pl_last: low on byte %0d of a %0d-byte packet", received, length));
      else if (data !== expect_bytes[received])
        fail($sformatf("pl_data: byte %0d of %0d: expected 0x%02x, seen 0x%02x", received, length, expect_bytes[received], data));
      received++;
      return;
    end
    if (received == length - 1 && data === expect_bytes[received] && (kind != PKT_OVERFLOW || data == 8'h00)) begin
      // With pl_ready high throughout, the last byte comes within a bound of the packet's last chip
      if (kind == PKT_EXACT && ready_full && !tx_on &&
          last_offered_at - tx_end_time > (tx_bprf ? LAST_BYTE_BPRF_NS : LAST_BYTE_HPRF_NS))
        fail($sformatf("pl_last: offered %0.1f ns after the packet's last chip (%s, %0d bytes)", last_offered_at - tx_end_time,
                       tx_bprf ? "BPRF" : "HPRF", length));
      close_packet();
      return;
    end
    if (data === 8'h00 && kind != PKT_EXACT) begin
      if (received == 0)
        fail("closing byte for a packet that the stream never opened");
      closing_bytes++;
      close_packet();
      return;
    end
    if (received != length - 1)
      fail($sformatf("pl_last: high on byte %0d of a %0d-byte packet (data 0x%02x, expected 0x%02x)",
                     received, length, data, (received < length) ? expect_bytes[received] : 8'h00));
    else
      fail($sformatf("pl_data: last byte %0d: expected 0x%02x, seen 0x%02x", received, expect_bytes[received], data));
    close_packet();
  endtask

  // Mid-cycle checks on the values at the falling edge, and the byte taken from the values at the rising edge
  task automatic receive_cycle();
    logic       valid;
    logic [7:0] data;
    logic       last;
    logic       reset_apb;
    logic       reset_rf;
    bit         held_checked;

    @(negedge pclk);
    held_checked = 1'b0;
    valid = pl_valid;
    data = pl_data;
    last = pl_last;
    reset_apb = presetn;
    reset_rf = rf_rst_n;
    if (!reset_apb) begin
      if (valid !== 1'b0)
        fail($sformatf("pl_valid: %b while presetn is low", valid));
      held_valid = 1'b0;
    end else begin
      if ($isunknown(valid))
        fail("pl_valid: unknown");
      else if (valid && $isunknown({data, last}))
        fail("pl_data or pl_last unknown while pl_valid is high");
      if (held_valid) begin
        if (valid !== 1'b1)
          fail("pl_valid: fell before the byte was taken");
        else if (data !== held_data || last !== held_last)
          fail($sformatf("pl_data/pl_last changed while not taken: 0x%02x/%b became 0x%02x/%b", held_data, held_last, data, last));
        else
          held_checked = 1'b1;
      end
      if (!reset_rf && valid === 1'b1 && !rf_hold_allowed && !held_valid)
        fail("pl_valid: a new byte offered while rf_rst_n is low");
    end

    // Read in the edge's own time step, so these are the values the design samples
    @(posedge pclk);
    valid = pl_valid;
    data = pl_data;
    last = pl_last;

    // Inside a block of a packet that ends without error, the byte after one taken is offered in the next cycle
    if (block_due && presetn === 1'b1 && rf_rst_n === 1'b1 && expect_kind.size() > 0 && expect_kind[0] == PKT_EXACT &&
        valid !== 1'b1)
      fail($sformatf("pl_valid: %b in the cycle after byte %0d was taken, inside block %0d of a %0d-byte packet", valid,
                     block_due_index, block_due_index / BLOCK_BYTES, expect_length[0]));
    block_due = 1'b0;

    if (!reset_apb || !presetn) begin
      held_valid = 1'b0;
    end else if (valid === 1'b1 && pl_ready === 1'b1) begin
      if (held_valid && held_checked && (data !== held_data || last !== held_last))
        fail($sformatf("pl_data/pl_last changed while not taken: 0x%02x/%b became 0x%02x/%b", held_data, held_last, data, last));
      if (first_offered_at < 0.0)
        first_offered_at = $realtime;
      if (last === 1'b1 && last_offered_at < 0.0)
        last_offered_at = $realtime;
      if (expect_length.size() > 0 && expect_kind[0] == PKT_EXACT && last !== 1'b1 &&
          received % BLOCK_BYTES != BLOCK_BYTES - 1 && received + 1 < expect_length[0]) begin
        block_due = 1'b1;
        block_due_index = received;
      end
      take_byte(data, last);
      held_valid = 1'b0;
    end else begin
      if (held_valid && held_checked && valid !== 1'b1)
        fail("pl_valid: fell before the byte was taken");
      held_valid = (valid === 1'b1);
      held_data = data;
      held_last = last;
      if (valid === 1'b1 && first_offered_at < 0.0)
        first_offered_at = $realtime;
      if (valid === 1'b1 && last === 1'b1 && last_offered_at < 0.0)
        last_offered_at = $realtime;
    end
  endtask

  // pl_ready changes only just after a rising pclk edge, as a source on pclk would
  always @(posedge pclk) begin
    if (bench_ready) begin
      #0.5;
      if (ready_force)
        pl_ready = 1'b1;
      else if (stall)
        pl_ready = 1'b0;
      else if (ready_percent >= 100)
        pl_ready = 1'b1;
      else
        pl_ready = ($urandom_range(0, 99) < ready_percent);
      ready_force = 1'b0;
      if (pl_ready !== 1'b1)
        ready_full = 1'b0;
    end
  end

  always begin
    wait (bench_ready);
    receive_cycle();
  end

  // ---------------------------------------------------------------------------
  // APB master (pclk)

  bit      apb_taken;
  int      release_edges;
  realtime pclk_rise_at;
  bit      release_on_edge;

  // pclk edges since presetn rose
  always @(posedge pclk or negedge presetn) begin
    if (!presetn)
      release_edges <= 0;
    else if (release_edges < 1000)
      release_edges <= release_edges + 1;
  end

  always @(posedge pclk)
    pclk_rise_at = $realtime;

  // A release within a recovery time of a pclk edge, on either side, may or may not count that edge
  always @(posedge presetn)
    release_on_edge = ($realtime - pclk_rise_at < RECOVERY_NS) || (pclk_rise_at + pclk_period - $realtime < RECOVERY_NS);

  task automatic do_apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, input bit immediate);
    int waits;
    logic sample_ready;
    logic sample_error;
    logic [31:0] sample_data;
    logic sample_reset;
    int sample_edges;

    while (apb_taken)
      @(posedge pclk);
    apb_taken = 1'b1;
    if (!immediate) begin
      @(posedge pclk);
      #1;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge pclk);
      sample_ready = apb_pready;
      sample_error = apb_pslverr;
      sample_data = apb_prdata;
      sample_reset = presetn;
      sample_edges = release_edges;
      @(posedge pclk);
      // After presetn rises pready is low at the first two pclk edges and high from the third, or from the fourth
      // where the release met an edge
      if (!sample_reset) begin
        if (sample_ready !== 1'b0)
          fail($sformatf("apb_pready: %b while presetn is low", sample_ready));
      end else if (!presetn) begin
        // presetn fell after the sample, so the transfer waits
      end else if (sample_edges + 1 <= 2 && !release_on_edge && sample_ready !== 1'b0) begin
        fail($sformatf("apb_pready: %b in the access phase to 0x%03x at pclk edge %0d after presetn rose, expected low",
                       sample_ready, addr, sample_edges + 1));
        break;
      end else if (sample_ready === 1'b1)
        break;
      else if ($isunknown(sample_ready) || sample_edges + 1 >= (release_on_edge ? 4 : 3)) begin
        fail($sformatf("apb_pready: %b in the access phase to 0x%03x at pclk edge %0d after presetn rose", sample_ready, addr,
                       sample_edges + 1));
        break;
      end
      waits++;
      if (waits > 64) begin
        fail($sformatf("APB access to 0x%03x never completed", addr));
        break;
      end
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'($urandom);
    apb_paddr = 12'($urandom);
    apb_pwdata = $urandom;
    if ($isunknown(sample_error))
      fail($sformatf("apb_pslverr unknown at 0x%03x", addr));
    rdata = sample_data;
    error = (sample_error === 1'b1);
    apb_taken = 1'b0;
  endtask

  // Register model
  logic [31:0] model_reg[16];
  realtime     config_time;
  logic [4:0]  expect_errors;
  logic [4:0]  optional_errors;
  bit          reset_abort_open;
  int          expect_packets;
  bit          rate_bprf;
  int          picker_expect;
  bit          peak_moved;

  task automatic reset_model();
    for (int r = 0; r < 16; r++)
      model_reg[r] = reset_value(12'(r * 4));
    expect_packets = 0;
    expect_errors = 5'b0;
    optional_errors = 5'b0;
  endtask

  task automatic reg_write_expect(input logic [11:0] addr, input logic [31:0] data, input bit expect_error);
    logic [31:0] rdata;
    bit error;
    apb_access(1'b1, addr, data, rdata, error, 1'b0);
    if (error != expect_error)
      fail($sformatf("apb_pslverr: write 0x%08x to 0x%03x gave %0b, expected %0b", data, addr, error, expect_error));
    if (!error && in_map(addr)) begin
      if (addr == REG_ERRORS) begin
        expect_errors &= ~data[4:0];
        optional_errors &= ~data[4:0];
      end
      else
        model_reg[addr[5:2]] = (model_reg[addr[5:2]] & ~write_mask(addr)) | (data & write_mask(addr));
    end
    if (is_config(addr))
      config_time = $realtime;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    reg_write_expect(addr, data, 1'b0);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data, output bit error);
    apb_access(1'b0, addr, 32'($urandom), data, error, 1'b0);
  endtask

  task automatic reg_check(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    bit error;
    reg_read(addr, data, error);
    if (error)
      fail($sformatf("apb_pslverr: read of %s (0x%03x)", what, addr));
    else if (data !== expected)
      fail($sformatf("apb_prdata: %s (0x%03x) expected 0x%08x, seen 0x%08x", what, addr, expected, data));
  endtask

  task automatic do_check_config_registers();
    reg_check(REG_ID, ID_VALUE, "ID");
    for (int r = 1; r < 8; r++)
      reg_check(12'(r * 4), model_reg[r], "configuration register");
  endtask

  task automatic do_check_counters();
    logic [31:0] data;
    bit error;
    reg_read(REG_ERRORS, data, error);
    if (error)
      fail("apb_pslverr: read of ERRORS (0x024)");
    else if (data[31:5] !== 27'b0 || (data[4:0] & ~optional_errors) !== (expect_errors & ~optional_errors))
      fail($sformatf("apb_prdata: ERRORS (0x024) expected 0x%08x, seen 0x%08x (bits 0x%02x may be either)", {27'b0, expect_errors},
                     data, optional_errors));
    reg_check(REG_PACKETS, 32'(expect_packets & 16'hFFFF), "PACKETS");
  endtask

  task automatic do_clear_errors();
    reg_write(REG_ERRORS, 32'h1F);
    expect_errors = 5'b0;
    optional_errors = 5'b0;
  endtask

  // RESET_ABORT after the last reset: set for a packet in flight, either way inside the windows of do_pulse_reset
  function automatic void expect_reset_abort(input bit in_flight);
    if (reset_abort_open)
      optional_errors[ER_RESET_ABORT] = 1'b1;
    else if (in_flight)
      expect_errors[ER_RESET_ABORT] = 1'b1;
  endfunction

  task automatic read_status(output logic [31:0] status);
    bit error;
    reg_read(REG_STATUS, status, error);
    if (error)
      fail("apb_pslverr: STATUS read with both resets high");
  endtask

  task automatic pclk_cycles(input int count);
    repeat (count) @(posedge pclk);
  endtask

  // PICKER_DONE expected: 0 low, 1 high, 2 open, 3 picker started at start_time
  function automatic int picker_state();
    if (picker_expect != 3)
      return picker_expect;
    return ($realtime - start_time > (PICKER_CYCLES + 8) * hi_period) ? 1 : 2;
  endfunction

  // Idle status: no packet, no switch, configuration in place
  task automatic do_check_idle();
    logic [31:0] status;
    logic [31:0] expected;
    picker_expect = picker_state();
    read_status(status);
    expected = 32'b0;
    expected[ST_RATE_BPRF] = rate_bprf;
    expected[ST_CFG_VALID] = 1'b1;
    expected[ST_PICKER_DONE] = (picker_expect == 1);
    if (picker_expect == 2)
      status[ST_PICKER_DONE] = 1'b0;
    if (status !== expected)
      fail($sformatf("STATUS: expected 0x%02x when idle, seen 0x%02x", expected, status));
  endtask

  task automatic do_wait_status(input int bit_index, input bit value, input realtime timeout, input string what);
    logic [31:0] status;
    realtime started;
    started = $realtime;
    forever begin
      read_status(status);
      if (status[bit_index] === value)
        return;
      if ($realtime - started > timeout) begin
        fail($sformatf("STATUS bit %0d (%s) did not become %0b within %0.0f ns (STATUS 0x%02x)", bit_index, what, value, timeout, status));
        return;
      end
      pclk_cycles(2);
    end
  endtask

  // The configuration is in the capture domain at most 16 pclk cycles after the last write
  task automatic settle_config();
    while ($realtime - config_time < 16 * pclk_period)
      @(posedge pclk);
  endtask

  task automatic do_set_rate(input bit bprf);
    logic [31:0] status;
    realtime started;
    bit changed;
    // RATE is refused while busy or switching, so wait for both to clear
    started = $realtime;
    forever begin
      read_status(status);
      if (status[ST_BUSY] === 1'b0 && status[ST_SWITCHING] === 1'b0)
        break;
      if ($realtime - started > 200000.0) begin
        fail($sformatf("STATUS: BUSY or SWITCHING still high after 200 us (STATUS 0x%02x)", status));
        break;
      end
    end
    changed = (model_reg[REG_RATE >> 2][0] != bprf);
    started = $realtime;
    reg_write(REG_RATE, {31'b0, bprf});
    rate_bprf = bprf;

    // SWITCHING rises with the write itself, so a second RATE write is refused while other accesses go on
    if (changed) begin
      reg_write_expect(REG_RATE, {31'b0, ~bprf}, 1'b1);
      reg_check(REG_RATE, {31'b0, bprf}, "RATE during a switch");
    end
    forever begin
      read_status(status);
      if (status[ST_RATE_BPRF] === bprf && status[ST_SWITCHING] === 1'b0 && status[ST_CFG_VALID] === 1'b1)
        break;
      if ($realtime - started > SWITCH_NS) begin
        fail($sformatf("rate switch to %s not complete %0.0f ns after the RATE write (STATUS 0x%02x)", bprf ? "BPRF" : "HPRF",
                       SWITCH_NS, status));
        break;
      end
    end
    if (changed)
      $display("%0.1f ns: rate switch to %s complete %0.1f ns after the RATE write", $realtime, bprf ? "BPRF" : "HPRF",
               $realtime - started);
  endtask

  // ---------------------------------------------------------------------------
  // Channel and CIR

  task automatic make_floor();
    for (int t = 0; t < 1024; t++) begin
      floor_i[t] = $urandom_range(0, 40) - 20;
      floor_q[t] = $urandom_range(0, 40) - 20;
      cir_i[t] = 0;
      cir_q[t] = 0;
    end
    for (int a = 0; a < 512; a++)
      cir_written[a] = 1'b0;
  endtask

  function automatic logic [63:0] cir_word(input int address);
    return {16'(cir_q[2 * address + 1]), 16'(cir_i[2 * address + 1]), 16'(cir_q[2 * address]), 16'(cir_i[2 * address])};
  endfunction

  // A main path and up to three weaker echoes inside the span around it
  task automatic new_channel(input int peak_low, input int peak_high);
    int peak;
    int main_i;
    int main_q;
    int offset;
    bit used;
    peak = $urandom_range(peak_low, peak_high);
    do begin
      main_i = $urandom_range(0, 10) - 5;
      main_q = $urandom_range(0, 10) - 5;
    end while (magnitude(main_i) + magnitude(main_q) < 4 || magnitude(main_i) + magnitude(main_q) > 6);
    channel_count = 1;
    channel_tap[0] = peak;
    channel_i[0] = main_i;
    channel_q[0] = main_q;
    for (int e = $urandom_range(0, 3); e > 0; e--) begin
      do begin
        offset = $urandom_range(0, 29) - 7;
        used = 1'b0;
        for (int p = 0; p < channel_count; p++)
          if (channel_tap[p] == peak + offset)
            used = 1'b1;
      end while (used);
      channel_tap[channel_count] = peak + offset;
      do begin
        channel_i[channel_count] = $urandom_range(0, 4) - 2;
        channel_q[channel_count] = $urandom_range(0, 4) - 2;
      end while (magnitude(channel_i[channel_count]) + magnitude(channel_q[channel_count]) == 0 ||
                 magnitude(channel_i[channel_count]) + magnitude(channel_q[channel_count]) > 3);
      channel_count++;
    end
    channel_scale = $urandom_range(100, 600);
  endtask

  // Write every CIR word that differs from the store
  task automatic program_cir();
    logic [63:0] old_word;
    for (int a = 0; a < 512; a++) begin
      old_word = cir_word(a);
      for (int t = 2 * a; t < 2 * a + 2; t++) begin
        cir_i[t] = floor_i[t];
        cir_q[t] = floor_q[t];
      end
      for (int p = 0; p < channel_count; p++) begin
        if (channel_tap[p] >> 1 == a) begin
          cir_i[channel_tap[p]] = channel_i[p] * channel_scale + floor_i[channel_tap[p]] / 4;
          cir_q[channel_tap[p]] = channel_q[p] * channel_scale + floor_q[channel_tap[p]] / 4;
        end
      end
      if (!cir_written[a] || cir_word(a) != old_word) begin
        cir_queue_addr.push_back(9'(a));
        cir_queue_data.push_back(cir_word(a));
        cir_written[a] = 1'b1;
      end
    end
  endtask

  function automatic int cir_peak();
    int best;
    int best_magnitude;
    best = 0;
    best_magnitude = -1;
    for (int t = 0; t < 1024; t++) begin
      if (magnitude(cir_i[t]) + magnitude(cir_q[t]) > best_magnitude) begin
        best = t;
        best_magnitude = magnitude(cir_i[t]) + magnitude(cir_q[t]);
      end
    end
    return best;
  endfunction

  task automatic wait_cir_written();
    while (cir_queue_addr.size() > 0)
      @(posedge clk_hi);
    repeat (2) @(posedge clk_hi);
  endtask

  // ---------------------------------------------------------------------------
  // Modulation

  byte unsigned payload[];

  task automatic modulate(input bit bprf, input logic [14:0] scramble_seed);
    int length;
    int steps;
    logic [14:0] state;
    logic [6:0] register;
    bit u;
    bit c0;
    bit c1;
    bit hop;
    bit z;
    bit u1;
    bit u2;
    length = payload.size();
    state = scramble_seed;
    if (!bprf) begin
      steps = 8 * length + 6;
      next_amp = new[16 * steps];
      foreach (next_amp[i])
        next_amp[i] = 0;
      register = 7'b0;
      for (int j = 0; j < steps; j++) begin
        u = (j < 8 * length) ? payload[j / 8][j % 8] : 1'b0;
        register = {u, register[6:1]};
        c0 = ^(register & 7'o133);
        c1 = ^(register & 7'o171);
        for (int q = 0; q < 8; q++) begin
          z = scramble_step(state);
          next_amp[16 * j + 2 * q] = ((q < 4 ? c0 : c1) ^ z) ? -8'sd1 : 8'sd1;
        end
      end
    end else begin
      steps = 8 * length + 2;
      next_amp = new[64 * steps];
      foreach (next_amp[i])
        next_amp[i] = 0;
      u1 = 1'b0;
      u2 = 1'b0;
      for (int m = 0; m < steps; m++) begin
        u = (m < 8 * length) ? payload[m / 8][m % 8] : 1'b0;
        c0 = u1;
        c1 = u ^ u2;
        u2 = u1;
        u1 = u;
        hop = scramble_step(state);
        for (int i = 0; i < 8; i++) begin
          z = scramble_step(state);
          next_amp[64 * m + 32 * c0 + 8 * hop + i] = (c1 ^ z) ? -8'sd1 : 8'sd1;
        end
      end
      next_last_hop = hop;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Packets

  int      packet_peak;
  realtime picker_free_at;
  int      packet_length;
  int      packets_started;

  // Stage the configuration of the next packet; PAYLOAD_DELAY covers the picker and the span
  task automatic do_stage_packet(input int length, input int delay_extra);
    int delay;
    delay = PICKER_CHIPS + span_start(cir_peak()) + delay_extra;
    if (model_reg[REG_PAYLOAD_LEN >> 2] != 32'(length))
      reg_write(REG_PAYLOAD_LEN, 32'(length));
    if (model_reg[REG_PAYLOAD_DELAY >> 2] != 32'(delay))
      reg_write(REG_PAYLOAD_DELAY, 32'(delay));
    if ($urandom_range(0, 1) == 1)
      reg_write(REG_SCRAMBLE_SEED, 32'($urandom_range(1, 32767)));
  endtask

  // Send fe_start for a packet that must be accepted, with the staged configuration
  task automatic do_launch_packet(input packet_kind_t kind);
    int length;
    logic [14:0] scramble_seed;
    settle_config();
    length = int'(model_reg[REG_PAYLOAD_LEN >> 2]);
    scramble_seed = 15'(model_reg[REG_SCRAMBLE_SEED >> 2]);
    next_delay = int'(model_reg[REG_PAYLOAD_DELAY >> 2]);
    agc_init = int'(model_reg[REG_AGC >> 2][7:0]);
    agc_target = int'(model_reg[REG_AGC >> 2][15:8]);
    if (!start_at_once || cir_queue_addr.size() > 0)
      wait_cir_written();
    payload = new[length];
    foreach (payload[b]) begin
      payload[b] = 8'($urandom);
      expect_bytes.push_back(payload[b]);
    end
    expect_length.push_back(length);
    expect_kind.push_back(kind);
    modulate(rate_bprf, scramble_seed);
    packet_peak = cir_peak();
    packet_length = length;
    start_accept = 1'b1;
    start_request = 1'b1;
    wait (start_request == 1'b0);
    $display("%0.1f ns: packet %0d, %0d bytes, %s, PAYLOAD_DELAY %0d, peak %0d, %0d paths", $realtime, packets_started,
             length, rate_bprf ? "BPRF" : "HPRF", next_delay, packet_peak, channel_count);
    picker_free_at = $realtime + (PICKER_CYCLES + 40) * hi_period;
    picker_expect = 3;
    packets_started++;
  endtask

  // Send an fe_start that must be refused
  task automatic refused_start();
    start_accept = 1'b0;
    start_request = 1'b1;
    wait (start_request == 1'b0);
  endtask

  function automatic realtime packet_time(input int length, input int delay);
    int chips;
    chips = delay + (rate_bprf ? 64 * (8 * length + 2) : 16 * (8 * length + 6));
    return 2.0 * chips * hi_period / 6.0 + 30000.0;
  endfunction

  task automatic do_wait_closed(input int target, input realtime timeout);
    realtime started;
    started = $realtime;
    while (packets_closed < target) begin
      @(posedge pclk);
      if ($realtime - started > timeout) begin
        fail($sformatf("no end of packet %0d on the stream within %0.0f ns (%0d of %0d bytes seen)",
                       target, timeout, received, (expect_length.size() > 0) ? expect_length[0] : 0));
        return;
      end
    end
  endtask

  task automatic wait_picker();
    while ($realtime < picker_free_at)
      @(posedge pclk);
  endtask

  task automatic do_check_peak();
    peak_moved = 1'b0;
    reg_check(REG_CIR_PEAK, {6'b0, 10'(span_start(packet_peak)), 6'b0, 10'(packet_peak)}, "CIR_PEAK");
  endtask

  // After the last byte: BUSY low, counters, peak
  task automatic do_after_packet(input bit counted);
    pclk_cycles(4);
    if (counted)
      expect_packets++;
    picker_expect = 1;
    do_check_idle();
    do_check_peak();
    do_check_counters();
    gain_hold = int'(fe_gain);
    gain_hold_valid = 1'b1;
  endtask

  // One packet, start to finish
  task automatic do_run_packet(input int length, input int delay_extra);
    int target;
    do_stage_packet(length, delay_extra);
    target = packets_closed + 1;
    do_launch_packet(PKT_EXACT);
    do_wait_closed(target, packet_time(length, int'(model_reg[REG_PAYLOAD_DELAY >> 2])));
    do_after_packet(1'b1);
  endtask

  // Back-to-back packets; each next configuration is written during the packet before
  task automatic do_run_batch(input int lengths[$], input bit poll_busy);
    int target;
    logic [31:0] status;
    do_stage_packet(lengths[0], $urandom_range(0, 200));
    for (int n = 0; n < lengths.size(); n++) begin
      do_launch_packet(PKT_EXACT);
      target = packets_closed + expect_length.size();
      expect_packets++;
      pclk_cycles($urandom_range(4, 20));
      if (n + 1 < lengths.size())
        do_stage_packet(lengths[n + 1], $urandom_range(0, 200));
      wait_picker();
      reg_check(REG_CIR_PEAK, {6'b0, 10'(span_start(packet_peak)), 6'b0, 10'(packet_peak)}, "CIR_PEAK during the payload");
      if (n + 1 < lengths.size()) begin
        if (poll_busy && n % 2 == 1) begin
          forever begin
            read_status(status);
            if (status[ST_BUSY] === 1'b0) begin
              // The packet cannot be over while its chips are still on the air
              if (tx_on)
                fail($sformatf("STATUS.BUSY low during packet %0d, %0d of its chip words still to come", packets_started - 1,
                               (tx_amp.size() + tx_delay + tx_min_tap) / 6 - tx_word));
              break;
            end
          end
        end else
          do_wait_closed(target, packet_time(lengths[n], int'(model_reg[REG_PAYLOAD_DELAY >> 2])));
      end else
        do_wait_closed(target, packet_time(lengths[n], int'(model_reg[REG_PAYLOAD_DELAY >> 2])));
    end
    do_wait_closed(packets_closed + expect_length.size(), 200000.0);
    pclk_cycles(4);
    picker_expect = 1;
    do_check_idle();
    do_check_peak();
    do_check_counters();
  endtask

  // Net rate over whole pairs of blocks, from the first byte of the second block to the first byte of the block 2k
  // later, for the largest k whose block left before the packet's last chip was driven. The same window, as
  // power_from_ns and power_to_ns, is the steady state that power is taken over.
  task automatic report_figure(input string mode);
    string name;
    int blocks;
    int k;
    int last_block;
    realtime span;
    real rate;
    name = {mode, "_mbps"};
    if (packet_length < 256)
      fail($sformatf("%s: packet of %0d bytes, at least 256 needed", name, packet_length));
    if (tx_on || tx_end_time < start_time)
      fail($sformatf("%s: the packet's last chip was not driven before its last byte", name));
    blocks = byte_time.size() / 32;
    for (int b = 0; b < blocks; b++)
      $display("%s: block %0d first byte at %0.1f ns", name, b, byte_time[32 * b]);
    k = 0;
    while (3 + 2 * k < blocks && byte_time[32 * (3 + 2 * k)] < tx_end_time)
      k++;
    if (k == 0) begin
      fail($sformatf("%s: no block pair left before the last chip at %0.1f ns (%0d bytes timed)", name, tx_end_time,
                     byte_time.size()));
      return;
    end
    last_block = 1 + 2 * k;
    span = byte_time[32 * last_block] - byte_time[32];
    rate = (64.0 * k * 8.0 * 55.0 / 63.0) / (span / 1000.0);
    $display("%s: k %0d, block 1 at %0.1f ns, block %0d at %0.1f ns, %0.1f ns apart, last chip at %0.1f ns", name, k,
             byte_time[32], last_block, byte_time[32 * last_block], span, tx_end_time);
    $display("FIGURE %s %0.3f", name, rate);
    $display("FIGURE power_from_ns %0.1f", byte_time[32]);
    $display("FIGURE power_to_ns %0.1f", byte_time[32 * last_block]);
  endtask

  // ---------------------------------------------------------------------------
  // Model cases

  logic [31:0] case_config[8];
  logic [63:0] case_cir[512];
  logic [7:0]  case_bytes[1024];

  function automatic bit case_file_readable(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // Send one case of tests/cases through the ports: its CIR, registers and front-end words. Its bytes are the
  // model's decoded bytes, so every value of the receive chain has to match the model for them to match.
  task automatic do_replay_case(input string name);
    string prefix;
    int length;
    int target;
    prefix = {"tests/cases/", name};
    foreach (case_config[r])
      case_config[r] = 32'hxxxx_xxxx;
    foreach (case_cir[a])
      case_cir[a] = 64'hx;
    foreach (case_bytes[b])
      case_bytes[b] = 8'hxx;
    if (!case_file_readable({prefix, "_config.hex"}) || !case_file_readable({prefix, "_cir.hex"}) ||
        !case_file_readable({prefix, "_fe.hex"}) || !case_file_readable({prefix, "_bytes.hex"})) begin
      fail($sformatf("case %s: a file of %s_* cannot be read", name, prefix));
      return;
    end
    wait (tx_on == 1'b0);
    $readmemh({prefix, "_config.hex"}, case_config);
    $readmemh({prefix, "_cir.hex"}, case_cir);
    $readmemh({prefix, "_bytes.hex"}, case_bytes);
    foreach (replay_words[w])
      replay_words[w] = 48'b0;
    $readmemh({prefix, "_fe.hex"}, replay_words);
    length = int'(case_config[1]);
    replay_count = int'(case_config[5]);
    if ($isunknown({case_config[0], case_config[1], case_config[2], case_config[3], case_config[4], case_config[5],
                    case_config[6], case_config[7]}) || length < 1 || length > 1023 || replay_count > 16384 ||
        $isunknown(case_cir[511]) || $isunknown(case_bytes[length - 1]) || $isunknown(replay_words[replay_count - 1])) begin
      fail($sformatf("case %s: files incomplete", name));
      return;
    end
    if (span_start(int'(case_config[6])) != int'(case_config[7]))
      fail($sformatf("case %s: span start %0d does not follow from peak %0d", name, case_config[7], case_config[6]));

    // Registers, rate first
    if (case_config[0][0] != rate_bprf)
      do_set_rate(case_config[0][0]);
    if (model_reg[REG_PAYLOAD_LEN >> 2] != case_config[1])
      reg_write(REG_PAYLOAD_LEN, case_config[1]);
    if (model_reg[REG_PAYLOAD_DELAY >> 2] != case_config[2])
      reg_write(REG_PAYLOAD_DELAY, case_config[2]);
    if (model_reg[REG_SCRAMBLE_SEED >> 2] != case_config[3])
      reg_write(REG_SCRAMBLE_SEED, case_config[3]);
    if (model_reg[REG_DFE >> 2] != case_config[4])
      reg_write(REG_DFE, case_config[4]);

    // CIR words that differ from the store
    for (int a = 0; a < 512; a++) begin
      if (!cir_written[a] || cir_word(a) != case_cir[a]) begin
        cir_queue_addr.push_back(9'(a));
        cir_queue_data.push_back(case_cir[a]);
        cir_written[a] = 1'b1;
      end
      cir_i[2 * a] = int'($signed(case_cir[a][15:0]));
      cir_q[2 * a] = int'($signed(case_cir[a][31:16]));
      cir_i[2 * a + 1] = int'($signed(case_cir[a][47:32]));
      cir_q[2 * a + 1] = int'($signed(case_cir[a][63:48]));
      floor_i[2 * a] = cir_i[2 * a];
      floor_q[2 * a] = cir_q[2 * a];
      floor_i[2 * a + 1] = cir_i[2 * a + 1];
      floor_q[2 * a + 1] = cir_q[2 * a + 1];
    end
    channel_count = 0;

    // fe_start with the first word
    settle_config();
    wait_cir_written();
    next_delay = int'(model_reg[REG_PAYLOAD_DELAY >> 2]);
    agc_init = int'(model_reg[REG_AGC >> 2][7:0]);
    agc_target = int'(model_reg[REG_AGC >> 2][15:8]);
    for (int b = 0; b < length; b++)
      expect_bytes.push_back(case_bytes[b]);
    expect_length.push_back(length);
    expect_kind.push_back(PKT_EXACT);
    next_amp = new[0];
    replay_next = 1'b1;
    target = packets_closed + 1;
    start_accept = 1'b1;
    start_request = 1'b1;
    wait (start_request == 1'b0);
    packet_peak = int'(case_config[6]);
    packet_length = length;
    $display("%0.1f ns: packet %0d, case %s, %0d bytes, %s, %0d words, peak %0d", $realtime, packets_started, name, length,
             rate_bprf ? "BPRF" : "HPRF", replay_count, packet_peak);
    picker_free_at = $realtime + (PICKER_CYCLES + 40) * hi_period;
    picker_expect = 3;
    packets_started++;
    do_wait_closed(target, packet_time(length, next_delay));
    do_after_packet(1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  // Stream outcome of a reset that hits the packet at the head
  task automatic on_rf_assert();
    agc_on = 1'b0;
    tx_on = 1'b0;
    gain_hold_valid = 1'b0;
    picker_expect = 0;
    if (expect_kind.size() > 0) begin
      expect_kind[0] = PKT_RF_RESET;
      rf_flushed = 1'b1;
      rf_hold_allowed = (pl_valid === 1'b1);
    end else
      rf_hold_allowed = 1'b0;
  endtask

  task automatic on_apb_assert();
    agc_on = 1'b0;
    tx_on = 1'b0;
    gain_hold_valid = 1'b0;
    while (expect_length.size() > 0)
      close_packet();
    held_valid = 1'b0;
    reset_model();
  endtask

  // fe_gain is back at its reset value when rf_rst_n rises, and holds it until the next packet
  task automatic on_rf_release();
    if (fe_gain !== 8'h80)
      fail($sformatf("fe_gain: 0x%02x while rf_rst_n is low, expected 0x80", fe_gain));
    rf_rst_n = 1'b1;
    gain_hold = 8'h80;
    gain_hold_valid = 1'b1;
  endtask

  // Swap the two taps of the peak's CIR word in the store image, the floor and the channel, and give that word.
  // The main path moves by one tap, so CIR_PEAK and the decoding of the next packet show whether the write was taken.
  task automatic move_peak(output logic [8:0] address, output logic [63:0] word);
    int peak;
    int low;
    int swap;
    if (peak_moved)
      fail("bench: a CIR write after rf_rst_n was not followed by a packet");
    peak = cir_peak();
    low = peak & ~1;
    swap = floor_i[low];
    floor_i[low] = floor_i[low + 1];
    floor_i[low + 1] = swap;
    swap = floor_q[low];
    floor_q[low] = floor_q[low + 1];
    floor_q[low + 1] = swap;
    swap = cir_i[low];
    cir_i[low] = cir_i[low + 1];
    cir_i[low + 1] = swap;
    swap = cir_q[low];
    cir_q[low] = cir_q[low + 1];
    cir_q[low + 1] = swap;
    for (int p = 0; p < channel_count; p++)
      if (channel_tap[p] >> 1 == low >> 1)
        channel_tap[p] = channel_tap[p] ^ 1;
    address = 9'(low >> 1);
    word = cir_word(low >> 1);
    peak_moved = 1'b1;
    $display("%0.3f ns: CIR word %0d to be written, peak %0d to %0d", $realtime, low >> 1, peak, cir_peak());
  endtask

  // Pulse one or both resets at a random phase, with accesses in the first cycles after
  task automatic do_pulse_reset(input bit rf, input bit apb, input realtime rf_length, input realtime apb_length,
                             input bit first_access);
    logic [31:0] data;
    bit error;
    #($urandom_range(0, 26000) / 1000.0);

    // RESET_ABORT may be missed for a packet accepted up to 4 pclk cycles before rf_rst_n falls, and may be set for
    // one whose last byte was offered up to two cycles before the reset (it ended before that)
    reset_abort_open = 1'b0;
    if (rf && packets_started > 0 && $realtime - start_accepted_at < 4.0 * pclk_period)
      reset_abort_open = 1'b1;
    if (last_offered_at >= 0.0 && $realtime - last_offered_at <= 2.0 * pclk_period)
      reset_abort_open = 1'b1;
    if (reset_abort_open)
      $display("%0.3f ns: RESET_ABORT open, packet accepted %0.1f ns and last byte offered %0.1f ns before", $realtime,
               $realtime - start_accepted_at, (last_offered_at < 0.0) ? -1.0 : $realtime - last_offered_at);

    if (rf) begin
      // The first two cycles after the release take nothing and the third takes a CIR write. A write in the first
      // cycle that would become the peak must not be taken, and one in the third that moves the peak by a tap must
      // be. fe_start comes in cycles 1 to 8 after rf_rst_n alone, and in cycles 1 and 3 after both resets.
      if (first_access) begin
        move_peak(rf_taken_cir_addr, rf_taken_cir_data);
        rf_ignored_cir_addr = 9'((cir_peak() >> 1) + 256);
        rf_ignored_cir_data = {16'h7000, 16'h7000, 16'h7000, 16'h7000};
      end
      rf_ignored_cir = first_access;
      rf_taken_cir = first_access;
      rf_release_at = $realtime + rf_length;
      rf_access_pending = first_access;
      rf_start_cycles = !first_access ? 8'b0 : apb ? 8'b0000_0101 : 8'b1111_1111;
      rf_rst_n = 1'b0;
      on_rf_assert();
    end
    if (apb) begin
      presetn = 1'b0;
      on_apb_assert();
    end
    $display("%0.3f ns: reset%s%s, pl_valid %b, pl_ready %b", $realtime, rf ? " rf_rst_n" : "", apb ? " presetn" : "", pl_valid,
             pl_ready);
    fork
      if (rf) begin
        #(rf_length);
        on_rf_release();
      end
      if (apb) begin
        #(apb_length);
        presetn = 1'b1;
      end
    join
    if (first_access) begin
      stall = 1'b0;
      ready_force = 1'b1;
      if (apb) begin
        apb_access(1'b0, REG_ID, 32'h0, data, error, 1'b1);
        if (error || data !== ID_VALUE)
          fail($sformatf("ID read in the first cycle after presetn: 0x%08x, pslverr %0b", data, error));
      end else begin
        apb_access(1'b0, REG_CTRL, 32'h0, data, error, 1'b1);
        if (error || data !== model_reg[REG_CTRL >> 2])
          fail($sformatf("CTRL read in the first cycle after rf_rst_n: 0x%08x, pslverr %0b", data, error));
      end
    end
  endtask

  // Back to a working state after a reset
  task automatic do_recover(input bit bprf);
    if (model_reg[REG_CTRL >> 2][0] == 1'b0)
      reg_write(REG_CTRL, 32'h1);
    if (model_reg[REG_RATE >> 2][0] != bprf)
      reg_write(REG_RATE, {31'b0, bprf});
    rate_bprf = bprf;
    do_wait_status(ST_CFG_VALID, 1'b1, CFG_VALID_NS, "CFG_VALID");
    do_set_rate(bprf);
  endtask

  // After a reset: idle status with PICKER_DONE as the reset left it, and fe_gain held until the next packet
  task automatic do_check_after_reset();
    do_check_idle();
    if ($isunknown(fe_gain))
      fail("fe_gain: unknown after a reset");
    else if (gain_hold_valid) begin
      if (fe_gain !== 8'(gain_hold))
        fail($sformatf("fe_gain: 0x%02x after the reset, expected 0x%02x", fe_gain, gain_hold));
    end else begin
      gain_hold = int'(fe_gain);
      gain_hold_valid = 1'b1;
    end
  endtask

  // Let a disturbed packet finish on the stream: it closes, or nothing of it was seen
  task automatic do_settle_stream(input bit closing_possible);
    pclk_cycles(120);
    if (expect_length.size() > 0) begin
      if (received > 0)
        fail($sformatf("stream left open after a reset: %0d bytes of the packet seen and no closing byte", received));
      close_packet();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Operation and APB servers

  // Tasks are inlined at every call when the bench is built, so the long scenario tasks run in one server process
  // each and are called through small wrappers.
  int      op_code;
  int      op_a;
  int      op_b;
  int      op_c;
  realtime op_t;
  realtime op_u;
  string   op_s;
  int      op_list[$];
  bit      op_request;

  task automatic op_call(input int code, input int a, input int b, input int c, input realtime t, input realtime u);
    op_code = code;
    op_a = a;
    op_b = b;
    op_c = c;
    op_t = t;
    op_u = u;
    op_request = 1'b1;
    wait (op_request == 1'b0);
  endtask

  task automatic run_packet(input int length, input int delay_extra);
    op_call(0, length, delay_extra, 0, 0.0, 0.0);
  endtask

  task automatic stage_packet(input int length, input int delay_extra);
    op_call(1, length, delay_extra, 0, 0.0, 0.0);
  endtask

  task automatic launch_packet(input packet_kind_t kind);
    op_call(2, int'(kind), 0, 0, 0.0, 0.0);
  endtask

  task automatic after_packet(input bit counted);
    op_call(3, int'(counted), 0, 0, 0.0, 0.0);
  endtask

  task automatic set_rate(input bit bprf);
    op_call(4, int'(bprf), 0, 0, 0.0, 0.0);
  endtask

  task automatic recover(input bit bprf);
    op_call(5, int'(bprf), 0, 0, 0.0, 0.0);
  endtask

  task automatic check_config_registers();
    op_call(6, 0, 0, 0, 0.0, 0.0);
  endtask

  task automatic check_counters();
    op_call(7, 0, 0, 0, 0.0, 0.0);
  endtask

  task automatic clear_errors();
    op_call(8, 0, 0, 0, 0.0, 0.0);
  endtask

  task automatic check_idle();
    op_call(10, 0, 0, 0, 0.0, 0.0);
  endtask

  task automatic check_peak();
    op_call(11, 0, 0, 0, 0.0, 0.0);
  endtask

  task automatic wait_status(input int bit_index, input bit value, input realtime timeout, input string what);
    op_s = what;
    op_call(9, bit_index, int'(value), 0, timeout, 0.0);
  endtask

  task automatic pulse_reset(input bit rf, input bit apb, input realtime rf_length, input realtime apb_length, input bit first_access);
    op_call(12, int'(rf), int'(apb), int'(first_access), rf_length, apb_length);
  endtask

  task automatic run_batch(input int lengths[$], input bit poll_busy);
    op_list = lengths;
    op_call(13, int'(poll_busy), 0, 0, 0.0, 0.0);
  endtask

  task automatic settle_stream(input bit closing_possible);
    op_call(14, int'(closing_possible), 0, 0, 0.0, 0.0);
  endtask

  task automatic wait_closed(input int target, input realtime timeout);
    op_call(15, target, 0, 0, timeout, 0.0);
  endtask

  task automatic check_after_reset();
    op_call(16, 0, 0, 0, 0.0, 0.0);
  endtask

  task automatic replay_case(input string name);
    op_s = name;
    op_call(17, 0, 0, 0, 0.0, 0.0);
  endtask

  task automatic end_window(input bit bprf, input int part, input int parts);
    op_call(18, int'(bprf), part, parts, 0.0, 0.0);
  endtask

  always begin
    wait (op_request);
    case (op_code)
      0: do_run_packet(op_a, op_b);
      1: do_stage_packet(op_a, op_b);
      2: do_launch_packet(packet_kind_t'(op_a));
      3: do_after_packet(op_a != 0);
      4: do_set_rate(op_a != 0);
      5: do_recover(op_a != 0);
      6: do_check_config_registers();
      7: do_check_counters();
      8: do_clear_errors();
      9: do_wait_status(op_a, op_b != 0, op_t, op_s);
      10: do_check_idle();
      11: do_check_peak();
      12: do_pulse_reset(op_a != 0, op_b != 0, op_t, op_u, op_c != 0);
      13: do_run_batch(op_list, op_a != 0);
      14: do_settle_stream(op_a != 0);
      15: do_wait_closed(op_a, op_t);
      16: do_check_after_reset();
      17: do_replay_case(op_s);
      18: do_end_window(op_a != 0, op_b, op_c);
      default: fail($sformatf("unknown operation %0d", op_code));
    endcase
    op_request = 1'b0;
  end

  // APB requests
  bit          apb_request;
  bit          apb_request_write;
  logic [11:0] apb_request_addr;
  logic [31:0] apb_request_wdata;
  logic [31:0] apb_request_rdata;
  bit          apb_request_error;
  bit          apb_request_immediate;

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, input bit immediate);
    while (apb_request)
      @(posedge pclk);
    apb_request_write = write;
    apb_request_addr = addr;
    apb_request_wdata = wdata;
    apb_request_immediate = immediate;
    apb_request = 1'b1;
    wait (apb_request == 1'b0);
    rdata = apb_request_rdata;
    error = apb_request_error;
  endtask

  always begin
    wait (apb_request);
    do_apb_access(apb_request_write, apb_request_addr, apb_request_wdata, apb_request_rdata, apb_request_error,
                  apb_request_immediate);
    apb_request = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Tests

  task automatic start_up();
    reset_model();
    make_floor();
    new_channel(9, 200);
    pclk_cycles(6);
    rf_rst_n = 1'b1;
    repeat (4) @(posedge clk_hi);
    program_cir();
    #($urandom_range(0, 30000) / 1000.0);
    presetn = 1'b1;
    pclk_cycles(4);
    check_config_registers();
    check_counters();
    reg_write(REG_CTRL, 32'h1);
    wait_status(ST_CFG_VALID, 1'b1, CFG_VALID_NS, "CFG_VALID after reset");
    wait_cir_written();
  endtask

  task automatic test_workload();
    ready_percent = 100;
    record_times = 1'b1;
    byte_time.delete();
    run_packet(336, $urandom_range(0, 100));
    report_figure("hprf");
    record_times = 1'b0;
    new_channel(9, 400);
    program_cir();
    run_packet(64, 0);
  endtask

  task automatic test_bprf();
    int lengths[$];
    ready_percent = 100;
    set_rate(1'b1);
    run_packet(16, 0);
    record_times = 1'b1;
    byte_time.delete();
    // The longest packet: its rate window of 28 blocks keeps one pclk cycle of quantization under the limit's margin
    run_packet(1023, $urandom_range(0, 100));
    report_figure("bprf");
    record_times = 1'b0;
    ready_percent = 70;
    lengths = '{33, 1, 16, 32};
    run_batch(lengths, 1'b1);
  endtask

  task automatic test_short();
    int lengths[$];
    int pick;
    int swap;
    lengths = '{16, 31, 32, 33, 36, 56, 63, 64, 65, 1, 2, 97};
    for (int n = lengths.size() - 1; n > 0; n--) begin
      pick = $urandom_range(0, n);
      swap = lengths[n];
      lengths[n] = lengths[pick];
      lengths[pick] = swap;
    end
    ready_percent = 80;
    run_batch(lengths, 1'b1);
    // New channel written during the payload, for the next packet only
    stage_packet(36, 0);
    launch_packet(PKT_EXACT);
    wait_picker();
    new_channel(300, 600);
    program_cir();
    stage_packet(16, 0);
    wait_closed(packets_closed + 1, packet_time(36, 4000 + 600));
    after_packet(1'b1);
    run_packet(16, 0);
  endtask

  task automatic test_switch();
    logic [31:0] data;
    bit error;
    int target;
    ready_percent = 90;
    for (int n = 0; n < 8; n++) begin
      set_rate(1'b1);
      run_packet(16, $urandom_range(0, 40));
      set_rate(1'b0);
      run_packet(16, $urandom_range(0, 40));
    end

    // RATE write while busy, in both modes
    for (int mode = 0; mode < 2; mode++) begin
      if (mode == 1)
        set_rate(1'b1);
      stage_packet(16, 0);
      target = packets_closed + 1;
      launch_packet(PKT_EXACT);
      pclk_cycles(20);
      reg_write_expect(REG_RATE, {31'b0, ~rate_bprf}, 1'b1);
      reg_check(REG_RATE, {31'b0, rate_bprf}, "RATE after a refused write");
      wait_closed(target, packet_time(16, 4000));
      after_packet(1'b1);
    end

    // RATE write racing fe_start: the packet keeps the old rate
    stage_packet(16, 0);
    settle_config();
    wait_cir_written();
    target = packets_closed + 1;
    fork
      launch_packet(PKT_EXACT);
      begin
        @(posedge clk_hi);
        apb_access(1'b1, REG_RATE, {31'b0, ~rate_bprf}, data, error, 1'b0);
      end
    join
    if (!error) begin
      // Taken: STATUS shows the switch at once, and the packet keeps the old rate
      model_reg[REG_RATE >> 2] = {31'b0, ~rate_bprf};
      read_status(data);
      if (data[ST_BUSY] !== 1'b1 || data[ST_SWITCHING] !== 1'b1 || data[ST_RATE_BPRF] !== rate_bprf)
        fail($sformatf("STATUS: 0x%02x after a RATE write taken during a packet, expected BUSY and SWITCHING high, RATE_BPRF %0b",
                       data, rate_bprf));
    end
    wait_closed(target, packet_time(16, 4000));
    pclk_cycles(4);
    expect_packets++;
    check_peak();
    check_counters();
    if (!error) begin
      // The new rate follows the packet with no further write
      rate_bprf = ~rate_bprf;
      wait_status(ST_SWITCHING, 1'b0, SWITCH_NS, "SWITCHING after the packet");
      check_idle();
    end
    $display("RATE write racing fe_start: %s", error ? "refused" : "taken after the packet");
    run_packet(16, 0);

    // Writing the rate in use changes nothing
    reg_write(REG_RATE, {31'b0, rate_bprf});
    run_packet(16, 0);

    // rf_rst_n in the middle of a switch: the core comes up in HPRF and then follows RATE
    reg_write(REG_RATE, {31'b0, ~rate_bprf});
    rate_bprf = ~rate_bprf;
    pclk_cycles($urandom_range(0, 12));
    pulse_reset(1'b1, 1'b0, 100.0, 0.0, 1'b0);
    expect_reset_abort(1'b0);
    pclk_cycles(8);
    check_config_registers();
    check_counters();
    recover(rate_bprf);
    check_after_reset();
    run_packet(16, 0);
    set_rate(1'b0);
  endtask

  task automatic test_errors();
    logic [31:0] data;
    bit error;
    int target;
    logic [8:0] far_address;
    realtime phase;
    realtime edge0;
    realtime write_end;
    int end_edge;

    // Addresses outside the map and read-only writes
    reg_write_expect(12'h030, 32'h1, 1'b1);
    reg_write_expect(12'hFFC, 32'h1, 1'b1);
    reg_read(12'h100, data, error);
    if (!error)
      fail("apb_pslverr: low on a read of 0x100");
    reg_read(12'h006, data, error);
    if (!error)
      fail("apb_pslverr: low on a read of the unaligned address 0x006");
    reg_write(REG_ID, 32'h0);
    reg_write(REG_PACKETS, 32'hFFFF);
    reg_write(REG_CIR_PEAK, 32'hFFFF);
    reg_write(REG_STATUS, 32'h1F);
    reg_check(REG_ID, ID_VALUE, "ID after a write");

    // Unlisted bits read 0
    reg_write(REG_PAYLOAD_LEN, 32'hFFFF_FFFF);
    reg_write(REG_PAYLOAD_DELAY, 32'hFFFF_FFFF);
    reg_write(REG_SCRAMBLE_SEED, 32'hFFFF_FFFF);
    reg_write(REG_DFE, 32'hFFFF_F000);
    reg_write(REG_RATE, 32'hFFFF_FFFE);
    check_config_registers();
    reg_write(REG_DFE, 32'h441);
    reg_write(REG_SCRAMBLE_SEED, 32'h1);

    // PAYLOAD_LEN zero and ENABLE low refuse fe_start
    reg_write(REG_PAYLOAD_LEN, 32'h0);
    settle_config();
    refused_start();
    pclk_cycles(20);
    expect_errors[ER_START_REJECTED] = 1'b1;
    check_counters();
    reg_write(REG_ERRORS, 32'h0);
    check_counters();
    clear_errors();
    check_counters();
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_PAYLOAD_LEN, 32'd16);
    settle_config();
    refused_start();
    pclk_cycles(20);
    expect_errors[ER_START_REJECTED] = 1'b1;
    check_counters();
    check_idle();
    clear_errors();
    reg_write(REG_CTRL, 32'h1);
    run_packet(16, 0);

    // fe_start during the picker and during the payload; a CIR write while the picker runs
    stage_packet(48, 0);
    target = packets_closed + 1;
    launch_packet(PKT_EXACT);
    repeat (20) @(posedge clk_hi);
    refused_start();
    far_address = 9'(511 - $urandom_range(0, 20));
    cir_queue_addr.push_back(far_address);
    cir_queue_data.push_back({16'h7000, 16'h7000, 16'h7000, 16'h7000});
    wait_picker();
    pclk_cycles(200);
    refused_start();
    wait_closed(target, packet_time(48, 4000));
    expect_errors[ER_START_REJECTED] = 1'b1;
    expect_errors[ER_CIR_DROPPED] = 1'b1;
    after_packet(1'b1);
    clear_errors();
    run_packet(16, 0);

    // Two writes to one address: the later stands
    cir_queue_addr.push_back(9'(packet_peak >> 1));
    cir_queue_data.push_back(64'h7fff_7fff_7fff_7fff);
    cir_queue_addr.push_back(9'(packet_peak >> 1));
    cir_queue_data.push_back(cir_word(packet_peak >> 1));
    run_packet(16, 0);

    // CIR writes with the fe_start word and in the cycle after are taken for that packet, and from the second
    // cycle after they are dropped
    for (int cycle = 1; cycle >= 0; cycle--) begin
      move_peak(start_cir_addr[cycle], start_cir_data[cycle]);
      start_cir_on[cycle] = 1'b1;
      if (cycle == 1) begin
        start_cir_addr[2] = 9'(511 - $urandom_range(0, 20));
        start_cir_data[2] = {16'h7000, 16'h7000, 16'h7000, 16'h7000};
        start_cir_on[2] = 1'b1;
        expect_errors[ER_CIR_DROPPED] = 1'b1;
      end
      run_packet(16, 0);
      clear_errors();
    end

    // PAYLOAD_DELAY short of the picker: no byte, DELAY_SHORT
    reg_write(REG_PAYLOAD_DELAY, 32'd2000);
    settle_config();
    payload = new[16];
    foreach (payload[b])
      payload[b] = 8'($urandom);
    modulate(rate_bprf, 15'(model_reg[REG_SCRAMBLE_SEED >> 2]));
    next_delay = 2000;
    agc_init = int'(model_reg[REG_AGC >> 2][7:0]);
    agc_target = int'(model_reg[REG_AGC >> 2][15:8]);
    start_accept = 1'b1;
    start_request = 1'b1;
    wait (start_request == 1'b0);
    agc_stop_word = 2000 / 6 - 2;
    picker_expect = 2;
    #(20000.0);
    expect_errors[ER_DELAY_SHORT] = 1'b1;
    pclk_cycles(4);
    read_status(data);
    if (data[ST_BUSY] !== 1'b0)
      fail("STATUS.BUSY high 20 us after a packet ended with DELAY_SHORT");
    check_counters();
    clear_errors();
    run_packet(16, 0);

    // Configuration written during a packet applies to the next one
    stage_packet(24, 0);
    target = packets_closed + 1;
    launch_packet(PKT_EXACT);
    pclk_cycles(10);
    reg_write(REG_SCRAMBLE_SEED, 32'($urandom_range(1, 32767)));
    reg_write(REG_DFE, 32'h0000_0250);
    reg_write(REG_AGC, {16'h0, 8'($urandom_range(10, 60)), 8'($urandom)});
    wait_closed(target, packet_time(24, 4000));
    after_packet(1'b1);
    run_packet(40, 0);
    reg_write(REG_DFE, 32'h0000_0361);
    run_packet(40, 0);

    // PAYLOAD_LEN write racing fe_start: the packet keeps the old length
    stage_packet(20, 0);
    settle_config();
    wait_cir_written();
    target = packets_closed + 1;
    fork
      launch_packet(PKT_EXACT);
      begin
        @(posedge clk_hi);
        reg_write(REG_PAYLOAD_LEN, 32'd17);
      end
    join
    wait_closed(target, packet_time(20, 4000));
    after_packet(1'b1);
    run_packet(17, 0);

    // RESET_ABORT for rf_rst_n alone arrives at the third pclk edge after the fall, during the picker here. A
    // clearing write whose access phase ends at the second or the third edge leaves it set, and one ending at the
    // fourth clears it.
    for (int trial = 0; trial < 9; trial++) begin
      phase = 2.0 + 11.0 * (trial / 3);
      end_edge = 2 + trial % 3;
      stage_packet(16, 0);
      launch_packet(PKT_EXACT);
      pclk_cycles(8);
      edge0 = $realtime;
      fork
        begin
          #(phase);
          do_rf_pulse_now();
        end
        begin
          pclk_cycles(end_edge - 2);
          #(1.0);
          apb_access(1'b1, REG_ERRORS, 32'h10, data, error, 1'b1);
          write_end = $realtime - 1.0;
        end
      join
      write_end -= edge0;
      if (error || write_end - end_edge * pclk_period > 0.01 || write_end - end_edge * pclk_period < -0.01)
        fail($sformatf("bench: ERRORS write ended %0.3f ns after the edge before the reset, pslverr %0b", write_end, error));
      pclk_cycles(4);
      reg_read(REG_ERRORS, data, error);
      $display("%0.3f ns: rf_rst_n %0.1f ns after a pclk edge, ERRORS write ending at edge %0d after it, ERRORS 0x%02x",
               edge0 + phase, phase, end_edge, data);
      if (error || data[ER_RESET_ABORT] !== (end_edge <= 3))
        fail($sformatf("ERRORS.RESET_ABORT: %b after a clearing write ending at edge %0d after rf_rst_n fell, expected %0b",
                       data[ER_RESET_ABORT], end_edge, end_edge <= 3));
      expect_errors[ER_RESET_ABORT] = (end_edge <= 3);
      do_close_aborted();
      check_counters();
      clear_errors();
      wait_status(ST_CFG_VALID, 1'b1, CFG_VALID_NS, "CFG_VALID after rf_rst_n");
      check_after_reset();
    end
    run_packet(16, 0);
  endtask

  task automatic test_stall();
    int target;
    logic [31:0] data;
    bit error;
    realtime started;

    // 5 us stalls lose nothing, in both modes
    for (int mode = 0; mode < 2; mode++) begin
      if (mode == 1)
        set_rate(1'b1);
      ready_percent = 100;
      stage_packet(mode == 0 ? 128 : 48, 0);
      target = packets_closed + 1;
      launch_packet(PKT_EXACT);
      // In the middle of the second block, which then drains at a byte per cycle
      wait (received >= BLOCK_BYTES + (mode == 0 ? 8 : 4));
      stall = 1'b1;
      #(5000.0);
      stall = 1'b0;
      wait_closed(target, packet_time(128, 4000));
      after_packet(1'b1);
    end
    set_rate(1'b0);

    // Random backpressure
    ready_percent = 40;
    run_packet(64, 0);
    ready_percent = 100;

    // A long stall overflows the soft buffer: bytes so far, then a closing byte
    stage_packet(256, 0);
    target = packets_closed + 1;
    launch_packet(PKT_OVERFLOW);
    wait (received > 0);
    stall = 1'b1;
    agc_on = 1'b0;
    started = $realtime;
    forever begin
      #(2000.0);
      reg_read(REG_ERRORS, data, error);
      if (data[ER_OVERFLOW] === 1'b1)
        break;
      if ($realtime - started > 150000.0) begin
        fail("ERRORS.OVERFLOW not set after a 150 us stall");
        break;
      end
    end
    stall = 1'b0;
    wait_closed(target, 20000.0);
    if (closing_bytes != 1)
      fail("no closing byte after OVERFLOW");
    expect_errors[ER_OVERFLOW] = 1'b1;
    pclk_cycles(10);
    check_idle();
    check_counters();
    clear_errors();
    wait (tx_on == 1'b0);
    run_packet(32, 0);
  endtask

  // rf_rst_n alone
  task automatic test_reset_rf();
    int threshold;
    int target;
    logic [31:0] data;
    bit error;

    for (int round = 0; round < 4; round++) begin
      if (round == 2)
        set_rate(1'b1);
      stage_packet(round == 3 ? 24 : 64, 0);
      launch_packet(PKT_EXACT);
      if (round == 1) begin
        // During the picker
        repeat ($urandom_range(1, 500)) @(posedge clk_hi);
      end else begin
        // During the payload, with a byte held on the port
        ready_percent = 100;
        threshold = $urandom_range(0, 8);
        wait (received > threshold);
        stall = 1'b1;
        pclk_cycles($urandom_range(1, 6));
      end
      pulse_reset(1'b1, 1'b0, 100.0, 0.0, 1'b1);
      settle_stream(1'b1);
      expect_reset_abort(1'b1);
      expect_errors[ER_START_REJECTED] = 1'b1;
      pclk_cycles(20);
      check_config_registers();
      check_counters();
      clear_errors();
      recover(rate_bprf);
      check_after_reset();
      run_packet(16, 0);
    end

    // Accesses while rf_rst_n is low: STATUS and CIR_PEAK refused, RATE refused, CIR and fe_start ignored
    set_rate(1'b0);
    stage_packet(16, 0);
    settle_config();
    fork
      begin
        #(3.0);
        rf_rst_n = 1'b0;
        on_rf_assert();
        #(400.0);
        on_rf_release();
      end
      begin
        pclk_cycles(2);
        reg_read(REG_STATUS, data, error);
        if (!error)
          fail("apb_pslverr: low on a STATUS read while rf_rst_n is low");
        reg_read(REG_CIR_PEAK, data, error);
        if (!error)
          fail("apb_pslverr: low on a CIR_PEAK read while rf_rst_n is low");
        reg_write_expect(REG_RATE, 32'h1, 1'b1);
      end
      begin
        repeat (4) @(posedge clk_hi);
        cir_queue_addr.push_back(9'(511 - $urandom_range(0, 20)));
        cir_queue_data.push_back({16'h7000, 16'h7000, 16'h7000, 16'h7000});
        refused_start();
      end
    join
    cir_queue_addr.delete();
    cir_queue_data.delete();
    reg_check(REG_RATE, 32'h0, "RATE after a write during rf_rst_n");
    wait_status(ST_CFG_VALID, 1'b1, CFG_VALID_NS, "CFG_VALID after rf_rst_n");
    // No packet was in progress and fe_start came while rf_rst_n was low, so no error is set
    check_counters();
    check_after_reset();
    clear_errors();
    run_packet(16, 0);
  endtask

  // presetn alone
  task automatic test_reset_apb();
    int threshold;
    realtime phase;
    realtime edge0;
    realtime done_at;
    int start;
    logic ready_seen[4];
    logic [31:0] data;
    bit error;
    string setup_names[3];
    setup_names = '{"in the reset", "at the first edge", "at the second edge"};

    for (int round = 0; round < 3; round++) begin
      if (round == 1)
        set_rate(1'b1);
      stage_packet(48, 0);
      launch_packet(PKT_EXACT);
      if (round == 2)
        repeat ($urandom_range(1, 500)) @(posedge clk_hi);
      else begin
        threshold = $urandom_range(0, 6);
        wait (received > threshold);
        stall = 1'b1;
        pclk_cycles($urandom_range(0, 4));
      end
      pulse_reset(1'b0, 1'b1, 0.0, 105.0, 1'b1);
      rate_bprf = 1'b0;
      pclk_cycles(200);
      expect_reset_abort(1'b1);
      check_config_registers();
      check_counters();
      clear_errors();
      // RATE is back to HPRF, so the core follows once idle
      wait_status(ST_RATE_BPRF, 1'b0, SWITCH_NS, "RATE_BPRF back to HPRF");
      wait_status(ST_CFG_VALID, 1'b1, CFG_VALID_NS, "CFG_VALID after presetn");
      refused_start();
      pclk_cycles(20);
      expect_errors[ER_START_REJECTED] = 1'b1;
      check_counters();
      clear_errors();
      recover(1'b0);
      check_after_reset();
      // A picker run that presetn met has finished, and CIR_PEAK shows it again
      wait_picker();
      check_peak();
      run_packet(16, 0);
    end

    // presetn released at several phases of pclk: pready is low just before the first two edges and high before the
    // third, and a transfer completes at the third edge whether its setup came in the reset, at the first edge or at
    // the second
    for (int trial = 0; trial < 15; trial++) begin
      phase = 1.5 + 5.75 * (trial / 3);
      start = trial % 3;
      @(posedge pclk);
      #(1.0);
      presetn = 1'b0;
      on_apb_assert();
      fork
        begin
          if (start == 0) begin
            apb_access(1'b1, REG_PAYLOAD_LEN, 32'(100 + trial), data, error, 1'b1);
            done_at = $realtime - 1.0;
          end
        end
        begin
          pclk_cycles(5);
          edge0 = $realtime;
          #(phase);
          presetn = 1'b1;
          if (start == 2) begin
            @(posedge pclk);
            #(1.0);
          end
          if (start != 0) begin
            apb_access(1'b0, REG_ID, 32'h0, data, error, 1'b1);
            done_at = $realtime - 1.0;
          end
        end
        begin
          pclk_cycles(5);
          for (int n = 1; n <= 3; n++) begin
            #(pclk_period - (n == 1 ? 0.5 : 0.0));
            ready_seen[n] = apb_pready;
          end
        end
      join
      if (release_on_edge)
        fail("bench: presetn released on a pclk edge");
      for (int n = 1; n <= 3; n++)
        if (ready_seen[n] !== (n == 3))
          fail($sformatf("apb_pready: %b just before pclk edge %0d after presetn rose %0.2f ns after an edge, expected %0b",
                         ready_seen[n], n, phase, n == 3));
      if (done_at - edge0 - 3.0 * pclk_period > 0.01 || done_at - edge0 - 3.0 * pclk_period < -0.01)
        fail($sformatf("APB transfer set up %s ended %0.1f ns after the edge before presetn rose, not at the third after",
                       setup_names[start], done_at - edge0));
      if (error || (start == 0 ? 1'b0 : data !== ID_VALUE))
        fail($sformatf("APB transfer after presetn: pslverr %0b, data 0x%08x", error, data));
      if (start == 0)
        model_reg[REG_PAYLOAD_LEN >> 2] = 32'(100 + trial);
    end
    $display("%0.1f ns: 15 transfers around presetn released at 5 phases of pclk", $realtime);
    check_config_registers();
    recover(1'b0);
    check_after_reset();

    // A write held over presetn waits in its access phase and is made after the reset
    fork
      begin
        pclk_cycles(1);
        #(5.0);
        presetn = 1'b0;
        on_apb_assert();
        #(300.0);
        presetn = 1'b1;
      end
      begin
        reg_write(REG_PAYLOAD_LEN, 32'd77);
        #1;
      end
    join
    pclk_cycles(10);
    check_config_registers();
    recover(1'b0);
    check_after_reset();
    run_packet(16, 0);

    test_abort_window_apb(4);
  endtask

  // Minimum-length resets in each cycle of the crossings
  task automatic test_reset_sweep();
    int threshold;
    int kind;
    int length;
    bit rf;
    bit apb;
    logic [31:0] data;
    bit error;

    // Each pclk cycle of a configuration transfer
    for (int offset = 0; offset < 12; offset++) begin
      for (kind = 0; kind < 3; kind++) begin
        rf = (kind != 1);
        apb = (kind != 0);
        length = $urandom_range(1, 3);
        reg_write(REG_PAYLOAD_LEN, 32'(length));
        pclk_cycles(offset);
        pulse_reset(rf, apb, 100.0, 105.0, offset % 3 == kind);
        if (apb)
          rate_bprf = 1'b0;
        expect_reset_abort(1'b0);
        pclk_cycles(8);
        check_config_registers();
        if (rf && offset % 3 == kind)
          expect_errors[ER_START_REJECTED] = 1'b1;
        check_counters();
        clear_errors();
        recover(1'b0);
        check_after_reset();
        // A packet follows every CIR write after rf_rst_n, to show it was taken
        if (!apb || offset % 4 == 0 || (rf && offset % 3 == kind))
          run_packet(int'(model_reg[REG_PAYLOAD_LEN >> 2]), 0);
      end
    end

    // Each clk_hi cycle after fe_start, and random points in the payload
    for (int offset = 0; offset < 10; offset++) begin
      kind = offset % 3;
      rf = (kind != 1);
      apb = (kind != 0);
      stage_packet(offset < 8 ? 2 : 40, 0);
      launch_packet(PKT_EXACT);
      @(posedge clk_hi);
      if (offset < 8)
        repeat (offset) @(posedge clk_hi);
      else begin
        threshold = $urandom_range(0, 20);
        wait (received > threshold);
      end
      pulse_reset(rf, apb, 100.0, 105.0, 1'b0);
      if (apb)
        rate_bprf = 1'b0;
      settle_stream(rf && !apb);
      expect_reset_abort(kind != 2);
      check_config_registers();
      check_counters();
      clear_errors();
      recover(1'b0);
      check_after_reset();
    end

    // Both together during a rate switch
    reg_write(REG_RATE, 32'h1);
    pclk_cycles($urandom_range(0, 12));
    pulse_reset(1'b1, 1'b1, 100.0, 105.0, 1'b0);
    rate_bprf = 1'b0;
    expect_reset_abort(1'b0);
    pclk_cycles(20);
    check_config_registers();
    check_counters();
    recover(1'b1);
    check_after_reset();
    run_packet(16, 0);
    set_rate(1'b0);
    run_packet(16, 0);

    test_abort_window_rf(4);
  endtask

  // Model cases back to back. The first is a noisy one, so that its bytes also depend on the decoder's start state
  // after reset, and the later noisy ones follow packets of either rate.
  task automatic test_cases();
    string names[$];
    names = '{"hprf_start_noisy_16", "hprf_early_noisy_24", "hprf_tie_16", "hprf_noisy_96", "bprf_noisy_96", "hprf_early_noisy_32",
              "hprf_multipath_noisy_112", "bprf_16", "bprf_multipath_noisy_112", "hprf_noisy_128", "hprf_16", "hprf_256",
              "bprf_32", "hprf_36_nodfe", "bprf_multipath_24", "hprf_multipath_64", "bprf_peak_start_16",
              "hprf_peak_end_16"};
    ready_percent = 100;
    foreach (names[n]) begin
      ready_percent = (n % 3 == 2) ? 60 : 100;
      replay_case(names[n]);
    end
    set_rate(1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // Packet ends against resets

  // Calibration packet, timed from its fe_start acceptance: first and last byte offered, STATUS.BUSY read low
  realtime cal_first;
  realtime cal_last;
  realtime cal_busy;

  // Edge that registers the last chip read for the packet just accepted: aligned chip 8N + 29 in HPRF and
  // 64(T-1) + 32 + 8t + 38 in BPRF
  function automatic realtime last_chip_edge(input int length, input bit bprf, input bit hop);
    int chip;
    if (bprf)
      chip = 64 * (8 * length + 1) + 32 + 8 * int'(hop) + 38;
    else
      chip = 16 * (8 * length + 6) + 29;
    chip += tx_delay + span_start(packet_peak);
    return start_accepted_at + (chip / 6) * hi_period;
  endfunction

  task automatic wait_until(input realtime moment);
    if (moment < $realtime)
      fail($sformatf("bench: %0.3f ns already past", moment));
    else
      #(moment - $realtime);
  endtask

  // STATUS read back to back until a bit shows the value
  task automatic do_poll_status(input int bit_index, input bit value, input realtime timeout, input string what);
    logic [31:0] status;
    bit error;
    realtime started;
    started = $realtime;
    forever begin
      apb_access(1'b0, REG_STATUS, 32'h0, status, error, 1'b1);
      if (error)
        fail("apb_pslverr: STATUS read with both resets high");
      else if (status[bit_index] === value)
        return;
      if ($realtime - started > timeout) begin
        fail($sformatf("STATUS bit %0d (%s) did not become %0b within %0.0f ns (STATUS 0x%02x)", bit_index, what, value,
                       timeout, status));
        return;
      end
    end
  endtask

  // rf_rst_n alone for its minimum length, from now
  task automatic do_rf_pulse_now();
    reset_abort_open = 1'b0;
    rf_rst_n = 1'b0;
    on_rf_assert();
    #(100.0);
    on_rf_release();
  endtask

  // The packet at the head ended with rf_rst_n: nothing of it reached the stream, or a closing byte follows
  task automatic do_close_aborted();
    if (expect_length.size() == 0)
      return;
    if (received == 0)
      close_packet();
    else
      do_wait_closed(packets_closed + 1, 10000.0);
  endtask

  // rf_rst_n in each clk_hi cycle from the edge that registers a packet's last chip to the latency limit plus two
  // core cycles, this run's part of them. The next packet starts as soon as CFG_VALID reads high and must decode
  // exactly.
  task automatic do_end_window(input bit bprf, input int part, input int parts);
    int cycles;
    int first;
    int last;
    int length;
    int next_length;
    int target;
    realtime chip_edge;
    realtime fall;
    cycles = bprf ? 2 * (LATENCY_BPRF + 2) + 1 : LATENCY_HPRF + 3;
    first = (part - 1) * cycles / parts;
    last = part * cycles / parts - 1;
    if (rate_bprf != bprf)
      do_set_rate(bprf);
    ready_percent = 100;

    // A peak near tap 0 keeps PAYLOAD_DELAY short. BPRF leaves the equalizer out, and its packets are long on the
    // air, so short ones serve there.
    new_channel(9, 16);
    program_cir();
    length = bprf ? 1 : 16;
    next_length = bprf ? 4 : 16;
    do_stage_packet(length, 0);
    for (int cycle = first; cycle <= last; cycle++) begin
      do_launch_packet(PKT_EXACT);
      chip_edge = last_chip_edge(length, bprf, next_last_hop);
      do_stage_packet(next_length, 0);
      fall = chip_edge + cycle * hi_period + $urandom_range(1000, int'(hi_period * 1000.0) - 1000) / 1000.0;
      wait_until(fall);
      $display("%0.3f ns: rf_rst_n %0.3f ns after the edge that registers the last chip (clk_hi cycle %0d)", $realtime,
               $realtime - chip_edge, cycle);
      do_rf_pulse_now();
      expect_reset_abort(1'b1);
      do_close_aborted();
      pclk_cycles(4);
      do_poll_status(ST_CFG_VALID, 1'b1, CFG_VALID_NS, "CFG_VALID after rf_rst_n");
      target = packets_closed + 1;
      start_at_once = 1'b1;
      do_launch_packet(PKT_EXACT);
      start_at_once = 1'b0;
      do_stage_packet(length, 0);
      do_wait_closed(target, packet_time(next_length, int'(model_reg[REG_PAYLOAD_DELAY >> 2])));
      do_after_packet(1'b1);
      do_clear_errors();
    end
    $display("end window %s, part %0d of %0d: rf_rst_n in clk_hi cycles %0d to %0d of 0 to %0d after the last chip",
             bprf ? "BPRF" : "HPRF", part, parts, first, last, cycles - 1);
  endtask

  task automatic calibrate_end(input int length);
    logic [31:0] status;
    bit error;
    int target;
    realtime accepted;
    ready_percent = 100;
    new_channel(9, 16);
    program_cir();
    stage_packet(length, 0);
    target = packets_closed + 1;
    launch_packet(PKT_EXACT);
    accepted = start_accepted_at;
    wait_until(last_chip_edge(length, 1'b0, 1'b0));
    cal_busy = -1.0;
    while (cal_busy < 0.0 && $realtime - accepted < 100000.0) begin
      apb_access(1'b0, REG_STATUS, 32'h0, status, error, 1'b1);
      if (error)
        fail("apb_pslverr: STATUS read with both resets high");
      else if (status[ST_BUSY] === 1'b0)
        cal_busy = $realtime - 1.0 - accepted;
    end
    wait_closed(target, 20000.0);
    cal_first = first_offered_at - accepted;
    cal_last = last_offered_at - accepted;
    $display("%0.1f ns: %0d bytes, after fe_start first byte offered at %0.1f ns, last at %0.1f ns, BUSY read low at %0.1f ns",
             $realtime, length, cal_first, cal_last, cal_busy);
    // Reads end every two cycles, so the one before the first low read shows whether BUSY was high too long
    if (cal_busy < 0.0)
      fail("STATUS.BUSY: still high 100 us after fe_start");
    else if (cal_busy - 2.0 * pclk_period > cal_last + 4.0 * pclk_period + 0.1)
      fail($sformatf("STATUS.BUSY: high in a read %0.1f ns after the last byte was offered",
                     cal_busy - 2.0 * pclk_period - cal_last));
    after_packet(1'b1);
  endtask

  // RESET_ABORT outcomes of one sweep: trials and flags set, by zone
  int zone_trials[3];
  int zone_set[3];
  int zone_counted[3];

  function automatic string zone_name(input int zone);
    if (zone == 0)
      return "required";
    if (zone == 1)
      return "free";
    return "forbidden";
  endfunction

  function automatic void zone_judge(input int zone, input logic flag, input string reset_name, input realtime fall,
                                     input string where);
    zone_trials[zone]++;
    if (flag === 1'b1)
      zone_set[zone]++;
    $display("%0.3f ns: %s fell %s: RESET_ABORT %b (%s)", fall, reset_name, where, flag, zone_name(zone));
    if ((zone == 0 && flag !== 1'b1) || (zone == 2 && flag !== 1'b0) || $isunknown(flag))
      fail($sformatf("ERRORS.RESET_ABORT: %b for %s falling %s, %s there", flag, reset_name, where, zone_name(zone)));
  endfunction

  function automatic void zone_summary(input string reset_name);
    $display("RESET_ABORT window, %s: %0d required (%0d set), %0d free (%0d set, %0d clear), %0d forbidden (%0d set)",
             reset_name, zone_trials[0], zone_set[0], zone_trials[1], zone_set[1], zone_trials[1] - zone_set[1], zone_trials[2],
             zone_set[2]);
    if (reset_name == "rf_rst_n")
      $display("PACKETS counted the packet in %0d required and %0d free trials", zone_counted[0], zone_counted[1]);
    for (int zone = 0; zone < 3; zone++) begin
      zone_trials[zone] = 0;
      zone_set[zone] = 0;
      zone_counted[zone] = 0;
    end
  endfunction

  // rf_rst_n alone around the cycle in which a packet's last byte is first offered. RESET_ABORT is required where the
  // last byte was never offered (a closing byte closes the packet), forbidden where it was offered more than two
  // cycles before the fall, and free between.
  task automatic test_abort_window_rf(input int length);
    int target;
    int closings;
    int zone;
    realtime fall;
    realtime offered;
    logic [31:0] data;
    bit error;
    ready_percent = 100;
    new_channel(9, 16);
    program_cir();
    for (int cycle = 1 - length; cycle <= 4; cycle++) begin
      stage_packet(length, 0);
      target = packets_closed + 1;
      launch_packet(PKT_EXACT);

      // With pl_ready high the block leaves at a byte per cycle, so the last byte is offered length - 1 cycles after
      // the first
      wait (first_offered_at >= 0.0);
      fall = first_offered_at + (length - 1 + cycle) * pclk_period;
      wait_until(fall + $urandom_range(1000, int'(pclk_period * 1000.0) - 1000) / 1000.0);
      fall = $realtime;
      closings = closing_bytes;
      do_rf_pulse_now();
      wait_closed(target, 10000.0);
      pclk_cycles(4);

      // A closing byte shows the last byte was never offered; a last byte seen after the fall was held on the port
      offered = last_offered_at;
      if (closing_bytes != closings) begin
        zone = 0;
        offered = -1.0;
      end else if (offered < 0.0) begin
        zone = 0;
        fail("pl_last: the packet closed without its last byte or a closing byte");
      end else
        zone = (fall - offered > 2.0 * pclk_period) ? 2 : 1;
      reg_read(REG_ERRORS, data, error);
      zone_judge(zone, data[ER_RESET_ABORT], "rf_rst_n", fall, (offered < 0.0) ? "before the last byte was offered" :
                 $sformatf("%0.1f ns after the last byte was offered", fall - offered));
      expect_errors[ER_RESET_ABORT] = data[ER_RESET_ABORT];

      // PACKETS has counted the packet 4 cycles after its last byte was offered. Closer to the fall, the count may
      // have crossed or not.
      reg_read(REG_PACKETS, data, error);
      if (offered >= 0.0 && fall - offered >= 4.0 * pclk_period)
        expect_packets++;
      else if (data[15:0] === 16'(expect_packets + 1)) begin
        expect_packets++;
        zone_counted[zone]++;
      end
      check_counters();
      clear_errors();
      pclk_cycles(4);
      wait_status(ST_CFG_VALID, 1'b1, CFG_VALID_NS, "CFG_VALID after rf_rst_n");
      check_after_reset();
    end
    zone_summary("rf_rst_n");
  endtask

  // presetn alone around the end of a packet. RESET_ABORT is required where the first byte of the packet's last block
  // cannot have entered the FIFO yet (4 cycles before it is offered, less a pclk cycle for the offer and one for the
  // calibration), forbidden from two clk_hi cycles after STATUS.BUSY read low, and free between.
  task automatic test_abort_window_apb(input int length);
    int zone;
    bit fallen;
    realtime accepted;
    realtime fall;
    realtime busy_low_at;
    realtime required_before;
    realtime forbidden_after;
    realtime offset;
    realtime since_edge;
    logic [31:0] data;
    bit error;
    calibrate_end(length);
    required_before = cal_first - 6.0 * pclk_period;
    forbidden_after = cal_busy + pclk_period + 2.0 * hi_period;
    for (offset = required_before - 2.0 * pclk_period; offset < forbidden_after + 2.0 * pclk_period;
         offset += pclk_period) begin
      stage_packet(length, 0);
      launch_packet(PKT_EXACT);
      accepted = start_accepted_at;
      fallen = 1'b0;
      busy_low_at = -1.0;
      fork
        begin
          // Steps of one pclk cycle from the fe_start acceptance, kept 1 ns off the pclk edges
          fall = accepted + offset;
          since_edge = fall - pclk_rise_at - pclk_period * $floor((fall - pclk_rise_at) / pclk_period);
          if (since_edge < 1.0)
            fall += 1.0;
          else if (pclk_period - since_edge < 1.0)
            fall -= 1.0;
          wait_until(fall);
          fallen = 1'b1;
          presetn = 1'b0;
          on_apb_assert();
          #(105.0);
          presetn = 1'b1;
        end
        begin
          // STATUS polled from the last chip until BUSY reads low or the reset comes
          wait_until(last_chip_edge(length, 1'b0, 1'b0));
          while (!fallen && busy_low_at < 0.0) begin
            apb_access(1'b0, REG_STATUS, 32'h0, data, error, 1'b1);
            if (!fallen && !error && data[ST_BUSY] === 1'b0)
              busy_low_at = $realtime - 1.0;
          end
        end
      join
      if (busy_low_at >= 0.0 && fall - busy_low_at >= 2.0 * hi_period)
        zone = 2;
      else if (fall - accepted < required_before)
        zone = 0;
      else
        zone = 1;
      pclk_cycles(20);
      reg_read(REG_ERRORS, data, error);
      zone_judge(zone, data[ER_RESET_ABORT], "presetn", fall,
                 (busy_low_at >= 0.0) ? $sformatf("%0.1f ns after STATUS.BUSY read low", fall - busy_low_at) :
                 $sformatf("%0.1f ns after fe_start, calibrated first byte at %0.1f ns", fall - accepted, cal_first));
      expect_errors[ER_RESET_ABORT] = data[ER_RESET_ABORT];
      check_counters();
      clear_errors();
      recover(1'b0);
      check_after_reset();
    end
    zone_summary("presetn");
  endtask

  // ---------------------------------------------------------------------------
  // Main

  initial begin
    watchdog_ns = 4.0e6;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", hi_period))
      hi_period = 12.019;
    if (!$value$plusargs("scan_clock=%d", scan_clock_on))
      scan_clock_on = 1;
    void'($urandom(seed));
    pclk_period = 26.042;
    scan_period = 40.0;
    pclk_phase = $urandom_range(1000, 26000) / 1000.0;
    errors = 0;
    bench_ready = 1'b0;

    clk_hi = 1'b0;
    clk_lo = 1'b0;
    pclk = 1'b0;
    clk_scan = 1'b0;
    rf_rst_n = 1'b0;
    presetn = 1'b0;
    fe_data = 48'b0;
    fe_start = 1'b0;
    cir_valid = 1'b0;
    cir_addr = 9'b0;
    cir_data = 64'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'b0;
    apb_pwdata = 32'b0;
    pl_ready = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'b0;

    cir_queue_addr.delete();
    cir_queue_data.delete();
    channel_count = 0;
    channel_scale = 0;
    for (int p = 0; p < 8; p++) begin
      channel_tap[p] = 0;
      channel_i[p] = 0;
      channel_q[p] = 0;
      tx_tap[p] = 0;
      tx_i[p] = 0;
      tx_q[p] = 0;
    end
    next_delay = 0;
    next_last_hop = 1'b0;
    tx_on = 1'b0;
    tx_word = 0;
    tx_delay = 0;
    tx_min_tap = 0;
    tx_count = 0;
    tx_end_time = 0.0;
    tx_bprf = 1'b0;
    ready_full = 1'b0;
    noise_on = 1;
    replay_count = 0;
    replay_next = 1'b0;
    replay = 1'b0;
    start_request = 1'b0;
    start_accept = 1'b0;
    start_at_once = 1'b0;
    starts_driven = 0;
    start_time = 0.0;
    start_accepted_at = 0.0;
    first_offered_at = -1.0;
    last_offered_at = -1.0;
    rf_access_pending = 1'b0;
    rf_release_at = 0.0;
    rf_start_cycles = 8'b0;
    rf_ignored_cir = 1'b0;
    rf_ignored_cir_addr = 9'b0;
    rf_ignored_cir_data = 64'b0;
    rf_taken_cir = 1'b0;
    rf_taken_cir_addr = 9'b0;
    rf_taken_cir_data = 64'b0;
    start_cir_cycle = -1;
    for (int cycle = 0; cycle < 3; cycle++) begin
      start_cir_on[cycle] = 1'b0;
      start_cir_addr[cycle] = 9'b0;
      start_cir_data[cycle] = 64'b0;
    end
    agc_on = 1'b0;
    agc_init = 0;
    agc_target = 0;
    agc_stop_word = 0;
    agc_sum = 0;
    agc_gain = 0;
    agc_sample_word = -1;
    gain_hold = 0;
    gain_hold_valid = 1'b0;
    expect_bytes.delete();
    expect_length.delete();
    expect_kind.delete();
    received = 0;
    packets_closed = 0;
    closing_bytes = 0;
    held_valid = 1'b0;
    held_data = 8'b0;
    held_last = 1'b0;
    block_due = 1'b0;
    block_due_index = 0;
    rf_hold_allowed = 1'b0;
    rf_flushed = 1'b0;
    byte_time.delete();
    record_times = 1'b0;
    ready_percent = 100;
    stall = 1'b0;
    ready_force = 1'b0;
    apb_taken = 1'b0;
    op_request = 1'b0;
    op_code = 0;
    op_a = 0;
    op_b = 0;
    op_c = 0;
    op_t = 0.0;
    op_u = 0.0;
    op_s = "";
    apb_request = 1'b0;
    apb_request_write = 1'b0;
    apb_request_addr = 12'b0;
    apb_request_wdata = 32'b0;
    apb_request_rdata = 32'b0;
    apb_request_error = 1'b0;
    apb_request_immediate = 1'b0;
    release_edges = 0;
    pclk_rise_at = 0.0;
    release_on_edge = 1'b0;
    config_time = 0.0;
    rate_bprf = 1'b0;
    picker_expect = 0;
    reset_abort_open = 1'b0;
    optional_errors = 5'b0;
    peak_moved = 1'b0;
    packet_peak = 0;
    picker_free_at = 0.0;
    packet_length = 0;
    packets_started = 0;

    run_clocks();
    fork
      begin
        #(watchdog_ns);
        $display("BENCH FAIL watchdog at %0.0f ns in test %s", $realtime, test_name);
        $finish;
      end
    join_none
    bench_ready = 1'b1;

    $display("test %s, seed %0d, clk_hi %0.3f ns, pclk phase %0.3f ns", test_name, seed, hi_period, pclk_phase);
    start_up();
    case (test_name)
      "workload": test_workload();
      "bprf": test_bprf();
      "short": test_short();
      "switch": test_switch();
      "errors": test_errors();
      "stall": test_stall();
      "reset_rf": test_reset_rf();
      "reset_apb": test_reset_apb();
      "reset_sweep": test_reset_sweep();
      "cases": test_cases();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Part PART of PARTS of an end-of-packet window (+end_hprf=PARTofPARTS)
    for (int bprf = 0; bprf < 2; bprf++) begin
      window_part = "";
      if (bprf == 0)
        void'($value$plusargs("end_hprf=%s", window_part));
      else
        void'($value$plusargs("end_bprf=%s", window_part));
      if (window_part != "") begin
        if ($sscanf(window_part, "%dof%d", part, parts) != 2 || part < 1 || part > parts)
          fail($sformatf("bench: end window part %s is not PARTofPARTS", window_part));
        else
          end_window(bprf != 0, part, parts);
      end
    end
    if (rate_bprf)
      set_rate(1'b0);

    pclk_cycles(40);
    if (expect_length.size() > 0)
      fail($sformatf("%0d packets never closed on the stream", expect_length.size()));
    $display("test %s: %0d packets started, %0d closed, %0d errors, %0.1f us", test_name, packets_started, packets_closed,
             errors, $realtime / 1000.0);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
