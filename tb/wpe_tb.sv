// =============================================================================
// wpe_tb.sv
// Self-checking top-level testbench of Baddeck-WPE
// =============================================================================

`timescale 1ns/1ps

module wpe_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_T_FADE       = 12'h004;
  localparam logic [11:0] ADDR_T_FLASH      = 12'h008;
  localparam logic [11:0] ADDR_STATUS       = 12'h00C;
  localparam logic [11:0] ADDR_RECORDS      = 12'h010;
  localparam logic [11:0] ADDR_ERRORS       = 12'h014;

  localparam logic [31:0] ID_VALUE          = 32'h5750_4502;
  localparam logic [11:0] DEFAULT_T_FADE    = 12'h080;
  localparam logic [11:0] DEFAULT_T_FLASH   = 12'h200;

  localparam logic [1:0]  HTRANS_IDLE       = 2'b00;
  localparam logic [1:0]  HTRANS_BUSY       = 2'b01;
  localparam logic [1:0]  HTRANS_NONSEQ     = 2'b10;
  localparam logic [1:0]  HTRANS_SEQ        = 2'b11;
  localparam logic [2:0]  HSIZE_WORD        = 3'b010;

  localparam int          BEATS_PER_RR      = 96;
  localparam int          MAX_BEATS         = 8192;
  localparam int          MAX_RECORDS       = 128;
  localparam int          MAX_OPS           = 32;
  localparam int          CYCLES_PER_RR_MAX = 200;
  localparam int          FAIL_LIMIT        = 8;
  localparam int          PROGRESS_LIMIT    = 4000;

  localparam int          EXPECT_MAIN       = 0;
  localparam int          EXPECT_ALT        = 1;
  localparam int          EXPECT_EITHER     = 2;
  localparam int          EXPECT_ANY        = 3;

  localparam int          READY_HIGH        = 0;
  localparam int          READY_RANDOM      = 1;
  localparam int          READY_LOW         = 2;
  localparam int          READY_ONCE        = 3;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic         clk;
  logic         rst_n;
  logic         hclk;
  logic         hresetn;
  logic [255:0] px_data;
  logic [11:0]  px_region;
  logic [1:0]   px_plane;
  logic [1:0]   px_ref;
  logic         px_valid;
  wire          px_ready;
  wire  [191:0] rec_data;
  wire          rec_valid;
  logic         rec_ready;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  wire          hreadyout;
  wire  [31:0]  hrdata;
  wire          hresp;
  logic         scan_en;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  wpe dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .px_data   (px_data),
    .px_region (px_region),
    .px_plane  (px_plane),
    .px_ref    (px_ref),
    .px_valid  (px_valid),
    .px_ready  (px_ready),
    .rec_data  (rec_data),
    .rec_valid (rec_valid),
    .rec_ready (rec_ready),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hrdata    (hrdata),
    .hresp     (hresp),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ===========================================================================
  // Clocks and time
  // ===========================================================================

  real    clk_half_ns;
  longint cycle;
  longint hclk_edges;

  initial begin
    real period_ns;
    period_ns = 0.68;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_half_ns = period_ns / 2.0;
    clk = 1'b0;
    forever #(clk_half_ns) clk = ~clk;
  end

  // hclk starts 290 ps late, so its edges never meet those of clk
  initial begin
    hclk = 1'b0;
    #0.29;
    forever begin
      hclk = ~hclk;
      #1.0;
    end
  end

  always @(posedge clk)  cycle <= cycle + 1;
  always @(posedge hclk) hclk_edges <= hclk_edges + 1;

  realtime hclk_rise_time;

  always @(posedge hclk) hclk_rise_time = $realtime;

  // ===========================================================================
  // Verdict
  // ===========================================================================

  int     fail_count;
  longint watchdog_cycles;

  function automatic void fail(string message);
    fail_count++;
    $display("CHECK FAILED at %0.3f ns, clk cycle %0d: %s", $realtime, cycle, message);
    if (fail_count >= FAIL_LIMIT) begin
      $display("BENCH FAIL (%0d failed checks, run stopped)", fail_count);
      $finish;
    end
  endfunction

  function automatic void fail_stop(string message);
    $display("CHECK FAILED at %0.3f ns, clk cycle %0d: %s", $realtime, cycle, message);
    $display("BENCH FAIL (%0d failed checks, run stopped)", fail_count + 1);
    $finish;
  endfunction

  task automatic finish_run();
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d failed checks)", fail_count);
    $finish;
  endtask

  always @(posedge clk)
    if (cycle > watchdog_cycles)
      fail_stop($sformatf("watchdog: the run did not end within %0d clk cycles", watchdog_cycles));

  // ===========================================================================
  // Case files
  // ===========================================================================

  logic [271:0] beat_mem       [0:MAX_BEATS-1];
  logic [191:0] record_mem     [0:MAX_RECORDS-1];
  logic [191:0] record_alt_mem [0:MAX_RECORDS-1];
  logic [31:0]  count_mem      [0:3];
  logic [11:0]  threshold_mem  [0:5];

  string        case_name;
  int           n_beats;
  int           n_records;
  int           split_beat;
  int           split_record;
  logic [11:0]  fade_a;
  logic [11:0]  flash_a;
  logic [11:0]  fade_b;
  logic [11:0]  flash_b;
  logic [11:0]  fade_alt;
  logic [11:0]  flash_alt;
  logic [11:0]  tag_xor;

  task automatic load_case(string name, bit with_alt);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    for (int i = 0; i < 4; i++)
      count_mem[i] = 0;
    $readmemh({folder, "count.hex"}, count_mem);
    $readmemh({folder, "thresholds.hex"}, threshold_mem);
    $readmemh({folder, "beats.hex"}, beat_mem);
    $readmemh({folder, "records.hex"}, record_mem);
    if (with_alt)
      $readmemh({folder, "records_alt.hex"}, record_alt_mem);
    n_beats      = count_mem[0];
    n_records    = count_mem[1];
    split_beat   = count_mem[2];
    split_record = count_mem[3];
    fade_a       = threshold_mem[0];
    flash_a      = threshold_mem[1];
    fade_b       = threshold_mem[2];
    flash_b      = threshold_mem[3];
    fade_alt     = threshold_mem[4];
    flash_alt    = threshold_mem[5];

    // Every tag of the case is XORed with one constant, so equal tags stay
    // equal and the framing and every other field of the records stand.
    tag_xor = 12'h000;
    void'($value$plusargs("tag_xor=%h", tag_xor));
    for (int i = 0; i < MAX_BEATS; i++)
      beat_mem[i][267:256] = beat_mem[i][267:256] ^ tag_xor;
    for (int i = 0; i < MAX_RECORDS; i++) begin
      record_mem[i][11:0] = record_mem[i][11:0] ^ tag_xor;
      if (with_alt)
        record_alt_mem[i][11:0] = record_alt_mem[i][11:0] ^ tag_xor;
    end

    if (n_beats <= 0 || n_beats > MAX_BEATS || n_records <= 0 || n_records > MAX_RECORDS
        || split_beat > n_beats || split_record > n_records)
      fail_stop($sformatf("case %s: count.hex is missing or out of range (%0d beats, %0d records)",
                          name, n_beats, n_records));
    $display("case %s: %0d beats, %0d records, segment B from beat %0d and record %0d",
             name, n_beats, n_records, split_beat, split_record);
    $display("case %s: thresholds A %03h/%03h, B %03h/%03h, alternative %03h/%03h",
             name, fade_a, flash_a, fade_b, flash_b, fade_alt, flash_alt);
    if (tag_xor != 12'h000)
      $display("case %s: every tag XORed with %03h", name, tag_xor);
  endtask

  // ===========================================================================
  // Record fields
  // ===========================================================================

  function automatic string plane_name(int plane);
    case (plane)
      0:       return "Y";
      1:       return "Cb";
      default: return "Cr";
    endcase
  endfunction

  function automatic string row_name(int row);
    case (row)
      0:       return "identity";
      1:       return "offset";
      default: return "fit";
    endcase
  endfunction

  // Fields 0 to 26: tag, ref, seven flags, W, O and O0 per plane, nine SATD fields
  function automatic int field_lsb(int k);
    if (k == 0) return 0;
    if (k == 1) return 12;
    if (k < 9)  return 14 + (k - 2);
    if (k < 18) return 21 + 8 * (k - 9);
    return 93 + 11 * (k - 18);
  endfunction

  function automatic int field_width(int k);
    if (k == 0) return 12;
    if (k == 1) return 2;
    if (k < 9)  return 1;
    if (k < 18) return 8;
    return 11;
  endfunction

  function automatic string field_name(int k);
    case (k)
      0: return "tag";
      1: return "ref";
      2: return "error";
      3: return "fade";
      4: return "flash";
      5: return "flat_Y";
      6: return "flat_Cb";
      7: return "flat_Cr";
      8: return "sat";
      default: ;
    endcase
    if (k < 12) return {"W_", plane_name(k - 9)};
    if (k < 15) return {"O_", plane_name(k - 12)};
    if (k < 18) return {"O0_", plane_name(k - 15)};
    return {"SATD_", row_name((k - 18) / 3), "_", plane_name((k - 18) % 3)};
  endfunction

  function automatic int field_value(logic [191:0] r, int k);
    int lsb;
    int width;
    int value;
    lsb   = field_lsb(k);
    width = field_width(k);
    value = 0;
    for (int b = 0; b < width; b++)
      value[b] = r[lsb + b];
    if (k >= 9 && k < 18 && value[7])
      value = value - 256;
    return value;
  endfunction

  function automatic string record_text(logic [191:0] r);
    string text;
    text = $sformatf("tag %03h ref %0d error %0d fade %0d flash %0d flat %0d%0d%0d sat %0d",
                     r[11:0], r[13:12], r[14], r[15], r[16], r[17], r[18], r[19], r[20]);
    for (int p = 0; p < 3; p++)
      text = {text, $sformatf(" | %s W %0d O %0d O0 %0d", plane_name(p),
                              field_value(r, 9 + p), field_value(r, 12 + p), field_value(r, 15 + p))};
    for (int row = 0; row < 3; row++) begin
      text = {text, $sformatf(" | SATD %s", row_name(row))};
      for (int p = 0; p < 3; p++)
        text = {text, $sformatf(" %0d", field_value(r, 18 + 3 * row + p))};
    end
    return text;
  endfunction

  function automatic string differing_fields(logic [191:0] got, logic [191:0] want);
    string text;
    text = "";
    for (int k = 0; k < 27; k++)
      if (field_value(got, k) != field_value(want, k))
        text = {text, $sformatf(" %s (%0d, expected %0d)", field_name(k), field_value(got, k),
                                field_value(want, k))};
    return text;
  endfunction

  // ===========================================================================
  // Random numbers
  // ===========================================================================

  // Own generator, so a run repeats whatever seeds the simulator itself uses
  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] s;
    s = (state == 32'd0) ? 32'h1234_5678 : state;
    s = s ^ (s << 13);
    s = s ^ (s >> 17);
    s = s ^ (s << 5);
    return s;
  endfunction

  // ===========================================================================
  // Compute reset bookkeeping
  // ===========================================================================

  longint compute_fall_cycle;
  longint compute_rise_cycle;
  longint compute_fall_hclk;
  bit     compute_fall_seen;
  bit     port_checks_on;

  // Ports close at the second clk edge after rst_n falls, and the logic behind
  // them leaves reset at the third edge after it rises.
  function automatic bit ports_closed();
    if (cycle < compute_fall_cycle + 2)
      return 1'b0;
    if (rst_n == 1'b0)
      return 1'b1;
    return cycle <= compute_rise_cycle + 2;
  endfunction

  // ===========================================================================
  // Beat producer
  // ===========================================================================

  int           source_next;
  int           source_stop;
  bit           source_paused;
  bit           source_random;
  bit           source_restart;
  int           gap_percent;
  int           gap_regime_left;
  logic [31:0]  source_seed;
  bit           ready_seen;
  int           ready_low_run;
  int           beats_accepted;
  bit           first_offer_pending;
  int           gap_cycles;
  int           held_cycles;
  bit           offer_valid;
  logic [271:0] offer_beat;

  function automatic bit source_gap();
    if (gap_regime_left == 0) begin
      source_seed = next_random(source_seed);
      case (source_seed % 7)
        0, 1:    gap_percent = 0;
        2:       gap_percent = 10;
        3:       gap_percent = 30;
        4:       gap_percent = 60;
        5:       gap_percent = 90;
        default: gap_percent = 100;
      endcase
      source_seed     = next_random(source_seed);
      gap_regime_left = 16 + int'(source_seed % 112);
    end
    gap_regime_left--;
    source_seed = next_random(source_seed);
    return (source_seed % 100) < gap_percent;
  endfunction

  always @(negedge clk) begin
    bit hold;
    bit restarted;
    bit offer;

    // transfer at the edge just passed
    if (px_valid && ready_seen) begin
      beats_accepted++;
      source_next++;
    end

    // next offer; an offer not yet taken stays as it is
    hold      = px_valid && !ready_seen;
    restarted = source_restart;
    source_restart = 1'b0;
    if (!hold || restarted) begin
      offer = !source_paused && source_next < source_stop;
      if (offer && source_random)
        offer = !source_gap();
      px_valid = offer;
      if (offer)
        {px_ref, px_plane, px_region, px_data} = beat_mem[source_next % n_beats];
    end

    // Producer rule. The producer restarts with the block at the end of a
    // compute reset, which is the only time that it drops an offer.
    if (offer_valid && !ready_seen && !restarted
        && (!px_valid || {px_ref, px_plane, px_region, px_data} != offer_beat))
      fail("producer changed or withdrew a beat while px_valid was high and px_ready low");
    offer_valid = px_valid;
    offer_beat  = {px_ref, px_plane, px_region, px_data};

    // first offer after a compute reset
    if (first_offer_pending && px_ready) begin
      first_offer_pending = 1'b0;
      if (!px_valid)
        fail("no beat offered in the first cycle that px_ready was high after the compute reset");
      else
        $display("px_ready first high %0d clk edges after rst_n rose, beat %0d offered in that cycle",
                 cycle - compute_rise_cycle, source_next);
    end

    // traffic statistics
    if (!px_valid && !source_paused && source_next < source_stop)
      gap_cycles++;
    if (px_valid && !px_ready)
      held_cycles++;

    ready_low_run = px_ready ? 0 : ready_low_run + 1;
    ready_seen    = px_ready;
  end

  task automatic stream(int first, int stop);
    source_next   = first;
    source_stop   = stop;
    source_paused = 1'b0;
  endtask

  // ===========================================================================
  // Record consumer
  // ===========================================================================

  int          ready_mode;
  int          drop_percent;
  int          drop_regime_left;
  int          drop_cycles;
  logic [31:0] sink_seed;

  int          expect_mode;
  int          expect_base;
  int          expect_count;
  int          main_until;
  int          alt_from;
  int          received;
  bit          alt_seen;
  int          alt_records;
  int          records_epoch;
  int          errors_epoch;
  int          records_before;
  int          errors_before;
  bit          error_flag_expected;
  longint      first_record_cycle;
  longint      last_record_cycle;

  function automatic bit sink_drop();
    if (drop_regime_left == 0) begin
      sink_seed = next_random(sink_seed);
      case (sink_seed % 6)
        0, 1:    drop_percent = 0;
        2:       drop_percent = 15;
        3:       drop_percent = 50;
        4:       drop_percent = 85;
        default: drop_percent = 100;
      endcase
      sink_seed        = next_random(sink_seed);
      drop_regime_left = 16 + int'(sink_seed % 240);
    end
    drop_regime_left--;
    sink_seed = next_random(sink_seed);
    return (sink_seed % 100) < drop_percent;
  endfunction

  function automatic void report_mismatch(int index, logic [191:0] got, logic [191:0] want, string what);
    fail($sformatf("record %0d of case %s (received %0d in this phase) does not match %s",
                   index, case_name, received, what));
    $display("  expected %h", want);
    $display("  received %h", got);
    $display("  expected %s", record_text(want));
    $display("  received %s", record_text(got));
    $display("  differs in%s", differing_fields(got, want));
  endfunction

  function automatic void take_record(logic [191:0] r);
    int          index;
    logic [191:0] main_record;
    logic [191:0] alt_record;

    index = (expect_base + received) % n_records;
    received++;
    records_epoch++;
    if (r[14]) begin
      errors_epoch++;
      error_flag_expected = 1'b1;
    end
    if (first_record_cycle < 0)
      first_record_cycle = cycle;
    last_record_cycle = cycle;

    if (received > expect_count) begin
      fail($sformatf("unexpected record, %0d expected in this phase of case %s", expect_count, case_name));
      $display("  received %s", record_text(r));
      return;
    end

    main_record = record_mem[index];
    alt_record  = record_alt_mem[index];
    case (expect_mode)
      EXPECT_MAIN:
        if (r != main_record)
          report_mismatch(index, r, main_record, "records.hex");
      EXPECT_ALT:
        if (r != alt_record)
          report_mismatch(index, r, alt_record, "records_alt.hex");
      EXPECT_ANY:
        if (r == alt_record && r != main_record)
          alt_records++;
        else if (r != main_record) begin
          report_mismatch(index, r, main_record, "records.hex");
          $display("  or alternative %s", record_text(alt_record));
        end
      default:
        if (main_record == alt_record) begin
          if (r != main_record)
            report_mismatch(index, r, main_record, "records.hex (equal to records_alt.hex here)");
        end else if (r == alt_record) begin
          alt_seen = 1'b1;
          alt_records++;
          if (index < main_until)
            fail($sformatf("record %0d used the alternative pair before it was written", index));
        end else if (r == main_record) begin
          if (alt_seen)
            fail($sformatf("record %0d used the old pair after an earlier record used the alternative pair", index));
          if (index >= alt_from)
            fail($sformatf("record %0d still used the old pair long after the alternative pair was written", index));
        end else begin
          report_mismatch(index, r, main_record, "records.hex");
          $display("  or alternative %s", record_text(alt_record));
        end
    endcase
  endfunction

  always @(negedge clk) begin
    if (port_checks_on) begin
      if (ports_closed()) begin
        if (px_ready !== 1'b0)
          fail("px_ready high while the compute reset holds the ports closed");
        if (rec_valid !== 1'b0)
          fail("rec_valid high while the compute reset holds the ports closed");
      end
      if (rec_valid === 1'b1) begin
        if (rec_ready !== 1'b1)
          fail("rec_valid high although rec_ready was low in the previous cycle");
        take_record(rec_data);
      end
    end

    case (ready_mode)
      READY_HIGH: rec_ready = 1'b1;
      READY_LOW:  rec_ready = 1'b0;
      READY_ONCE: begin
        rec_ready  = 1'b1;
        ready_mode = READY_LOW;
      end
      default:    rec_ready = !sink_drop();
    endcase
    if (!rec_ready)
      drop_cycles++;
  end

  task automatic expect_records(int mode, int base, int count);
    expect_mode        = mode;
    expect_base        = base;
    expect_count       = count;
    main_until         = 0;
    alt_from           = MAX_RECORDS;
    received           = 0;
    alt_seen           = 1'b0;
    alt_records        = 0;
    first_record_cycle = -1;
    last_record_cycle  = -1;
  endtask

  // ===========================================================================
  // AHB-Lite master and register checks
  // ===========================================================================

  bit          op_sel   [MAX_OPS];
  logic [1:0]  op_trans [MAX_OPS];
  bit          op_write [MAX_OPS];
  logic [11:0] op_addr  [MAX_OPS];
  logic [2:0]  op_size  [MAX_OPS];
  bit          op_ready [MAX_OPS];
  logic [31:0] op_wdata [MAX_OPS];
  logic [31:0] op_rdata [MAX_OPS];
  int          op_count;
  bit          release_fabric_with_next;
  bit          ahb_checks_on;

  logic [11:0] shadow_fade;
  logic [11:0] shadow_flash;
  int          count_last       [2];
  bit          count_last_valid [2];
  int          zero_reads;

  always @(negedge hclk)
    if (ahb_checks_on) begin
      if (hreadyout !== 1'b1)
        fail("hreadyout low");
      if (hresp !== 1'b0)
        fail("hresp not OKAY");
    end

  // Counters hold what the compute side has sent since its last reset. From
  // the third hclk edge after rst_n falls their copies must read 0.
  function automatic void check_count(int which, logic [31:0] value);
    string name;
    int    now;
    int    earlier;
    int    allowed;
    bit    settling;
    name     = (which == 0) ? "RECORDS" : "ERRORS";
    now      = (which == 0) ? records_epoch : errors_epoch;
    earlier  = (which == 0) ? records_before : errors_before;
    settling = compute_fall_seen && (hclk_edges - compute_fall_hclk < 3);
    allowed  = (settling && earlier > now) ? earlier : now;
    if (value[31:16] != 16'd0 || int'(value[15:0]) > allowed) begin
      fail($sformatf("%s reads %0d, above the %0d that the compute side reached (hclk edge %0d after rst_n fell)",
                     name, value, allowed, hclk_edges - compute_fall_hclk));
      return;
    end
    if (!settling) begin
      if (count_last_valid[which] && int'(value) < count_last[which])
        fail($sformatf("%s went back from %0d to %0d", name, count_last[which], value));
      count_last[which]       = value;
      count_last_valid[which] = 1'b1;
      if (compute_fall_seen && !rst_n)
        zero_reads++;
    end
  endfunction

  function automatic void check_read(logic [11:0] addr, logic [31:0] value);
    case (addr[11:2])
      10'd0:
        if (value != ID_VALUE)
          fail($sformatf("ID reads %08h, expected %08h", value, ID_VALUE));
      10'd1:
        if (value != {20'd0, shadow_fade})
          fail($sformatf("T_FADE reads %08h, expected %08h", value, {20'd0, shadow_fade}));
      10'd2:
        if (value != {20'd0, shadow_flash})
          fail($sformatf("T_FLASH reads %08h, expected %08h", value, {20'd0, shadow_flash}));
      10'd3:
        if (value[31:2] != 30'd0)
          fail($sformatf("STATUS reads %08h, with reserved bits set", value));
      10'd4:
        check_count(0, value);
      10'd5:
        check_count(1, value);
      default:
        if (value != 32'd0)
          fail($sformatf("unmapped address %03h reads %08h, expected 0", addr, value));
    endcase
  endfunction

  task automatic ahb_queue(bit write, logic [11:0] addr, logic [31:0] data, bit sel = 1'b1,
                           logic [1:0] trans = HTRANS_NONSEQ, bit ready = 1'b1, logic [2:0] size = HSIZE_WORD);
    if (op_count == MAX_OPS)
      fail_stop("bench error: too many queued AHB transfers");
    op_write[op_count] = write;
    op_addr[op_count]  = addr;
    op_wdata[op_count] = data;
    op_sel[op_count]   = sel;
    op_trans[op_count] = trans;
    op_ready[op_count] = ready;
    op_size[op_count]  = size;
    op_rdata[op_count] = 32'd0;
    op_count++;
  endtask

  // Address phase of transfer i and data phase of transfer i-1 share a cycle.
  // Every input changes at the falling edge of hclk.
  task automatic ahb_run();
    for (int i = 0; i <= op_count; i++) begin
      @(negedge hclk);
      if (release_fabric_with_next) begin
        hresetn                  = 1'b1;
        release_fabric_with_next = 1'b0;
      end

      // data phase
      if (i > 0) begin
        bit taken;
        taken = op_sel[i-1] && op_trans[i-1][1] && op_ready[i-1];
        if (op_write[i-1]) begin
          hwdata = op_wdata[i-1];
          if (taken)
            case (op_addr[i-1][11:2])
              10'd1: shadow_fade  = op_wdata[i-1][11:0];
              10'd2: shadow_flash = op_wdata[i-1][11:0];
              10'd3: if (op_wdata[i-1][0]) error_flag_expected = 1'b0;
              default: ;
            endcase
        end else if (taken) begin
          op_rdata[i-1] = hrdata;
          check_read(op_addr[i-1], hrdata);
        end
      end

      // address phase
      if (i < op_count) begin
        hsel   = op_sel[i];
        htrans = op_trans[i];
        hwrite = op_write[i];
        haddr  = op_addr[i];
        hsize  = op_size[i];
        hready = op_ready[i];
      end else begin
        hsel   = 1'b0;
        htrans = HTRANS_IDLE;
        hwrite = 1'b0;
        haddr  = 12'd0;
        hsize  = HSIZE_WORD;
        hready = 1'b1;
      end
    end
    op_count = 0;
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data);
    ahb_queue(1'b1, addr, data);
    ahb_run();
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data);
    ahb_queue(1'b0, addr, 32'd0);
    ahb_run();
    data = op_rdata[0];
  endtask

  task automatic write_thresholds(logic [11:0] fade, logic [11:0] flash);
    ahb_queue(1'b1, ADDR_T_FADE, {20'd0, fade});
    ahb_queue(1'b1, ADDR_T_FLASH, {20'd0, flash});
    ahb_run();
  endtask

  // The first write repeats the value held and starts a transfer, so that the
  // new pair follows in one transfer of its own.
  task automatic write_pair_whole(logic [11:0] fade, logic [11:0] flash);
    ahb_queue(1'b1, ADDR_T_FADE, {20'd0, shadow_fade});
    ahb_queue(1'b1, ADDR_T_FADE, {20'd0, fade});
    ahb_queue(1'b1, ADDR_T_FLASH, {20'd0, flash});
    ahb_run();
  endtask

  task automatic wait_sync_idle();
    logic [31:0] status;
    for (int i = 0; i < 100; i++) begin
      ahb_read(ADDR_STATUS, status);
      if (!status[1])
        return;
    end
    fail_stop("STATUS.SYNC_BUSY still high after 100 reads");
  endtask

  // Counts must settle on what was sent, and STATUS.ERROR on whether an error
  // record came since the last clear.
  task automatic check_counters_settled();
    logic [31:0] value;
    repeat (16) @(negedge hclk);
    ahb_read(ADDR_RECORDS, value);
    if (value != (records_epoch & 32'hFFFF))
      fail($sformatf("RECORDS reads %0d after %0d records", value, records_epoch));
    ahb_read(ADDR_ERRORS, value);
    if (value != (errors_epoch & 32'hFFFF))
      fail($sformatf("ERRORS reads %0d after %0d records with the error flag", value, errors_epoch));
    ahb_read(ADDR_STATUS, value);
    if (value[0] != error_flag_expected)
      fail($sformatf("STATUS.ERROR reads %0d, expected %0d", value[0], error_flag_expected));
    $display("RECORDS %0d, ERRORS %0d, STATUS.ERROR %0d", records_epoch, errors_epoch, error_flag_expected);
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  bit restart_armed;
  int restart_first;
  int restart_stop;
  int restart_mode;
  int restart_base;
  int restart_count;
  int restart_ready_mode;

  task automatic arm_restart(int first, int stop, int mode, int base, int count);
    restart_armed      = 1'b1;
    restart_first      = first;
    restart_stop       = stop;
    restart_mode       = mode;
    restart_base       = base;
    restart_count      = count;
    restart_ready_mode = READY_HIGH;
  endtask

  // Called just after a falling edge of clk. rst_n falls and rises between
  // clock edges.
  task automatic compute_reset(int low_cycles);
    #(clk_half_ns * 0.4);
    rst_n                = 1'b0;
    compute_fall_cycle   = cycle;
    compute_fall_hclk    = hclk_edges;
    compute_fall_seen    = 1'b1;
    count_last_valid[0]  = 1'b0;
    count_last_valid[1]  = 1'b0;
    $display("rst_n falls at %0.3f ns, %0d records received in this phase", $realtime, received);

    // counts restart with the logic behind the ports
    while (cycle < compute_fall_cycle + 3)
      tick();
    records_before = records_epoch;
    errors_before  = errors_epoch;
    records_epoch  = 0;
    errors_epoch   = 0;
    if (restart_armed)
      expect_records(restart_mode, restart_base, restart_count);

    repeat (low_cycles) tick();
    #(clk_half_ns * 0.6);
    rst_n              = 1'b1;
    compute_rise_cycle = cycle;
    if (restart_armed) begin
      source_next         = restart_first;
      source_stop         = restart_stop;
      source_paused       = 1'b0;
      source_restart      = 1'b1;
      first_offer_pending = 1'b1;
      ready_mode          = restart_ready_mode;
      restart_armed       = 1'b0;
    end
    $display("rst_n rises at %0.3f ns", $realtime);
  endtask

  // The transfers queued by the caller follow the release, the first one in
  // the first cycle that hresetn is high.
  task automatic fabric_reset(int low_cycles);
    @(negedge hclk);
    hresetn             = 1'b0;
    shadow_fade         = DEFAULT_T_FADE;
    shadow_flash        = DEFAULT_T_FLASH;
    error_flag_expected = 1'b0;
    count_last_valid[0] = 1'b0;
    count_last_valid[1] = 1'b0;
    $display("hresetn falls at %0.3f ns, %0d beats taken, %0d records received",
             $realtime, source_next, received);
    repeat (low_cycles - 1) @(negedge hclk);
    release_fabric_with_next = 1'b1;
    if (op_count == 0)
      ahb_queue(1'b0, ADDR_ID, 32'd0);
    ahb_run();
  endtask

  // Both resets from time 0, then the fabric side first
  task automatic start_up(bit with_thresholds);
    repeat (8) @(negedge hclk);
    port_checks_on = 1'b1;
    hresetn        = 1'b1;
    @(negedge hclk);
    ahb_checks_on  = 1'b1;
    repeat (2) @(negedge hclk);
    tick();
    #(clk_half_ns * 0.7);
    rst_n              = 1'b1;
    compute_rise_cycle = cycle;
    wait_ports_open();
    if (with_thresholds)
      write_thresholds(fade_a, flash_a);
    wait_sync_idle();
  endtask

  // ===========================================================================
  // Waiting
  // ===========================================================================

  // The sequence acts 50 ps after the falling edge of clk, once the producer
  // and the consumer have made their moves for the cycle.
  task automatic tick();
    @(negedge clk);
    #0.05;
  endtask

  task automatic wait_ports_open();
    longint start;
    start = cycle;
    do begin
      tick();
      if (cycle - start > 64)
        fail_stop("px_ready did not rise within 64 cycles after the compute reset ended");
    end while (px_ready !== 1'b1);
  endtask

  task automatic wait_beats(int target);
    longint last_change;
    int     last_seen;
    last_change = cycle;
    last_seen   = source_next;
    while (source_next < target) begin
      tick();
      if (source_next != last_seen) begin
        last_seen   = source_next;
        last_change = cycle;
      end
      if (cycle - last_change > PROGRESS_LIMIT)
        fail_stop($sformatf("no beat taken for %0d cycles, waiting for beat %0d at beat %0d",
                            PROGRESS_LIMIT, target, source_next));
    end
  endtask

  task automatic wait_records(int target);
    longint last_change;
    int     last_seen;
    last_change = cycle;
    last_seen   = received + source_next;
    while (received < target) begin
      tick();
      if (received + source_next != last_seen) begin
        last_seen   = received + source_next;
        last_change = cycle;
      end
      if (cycle - last_change > PROGRESS_LIMIT)
        fail_stop($sformatf("no progress for %0d cycles, %0d of %0d records received, beat %0d of %0d taken",
                            PROGRESS_LIMIT, received, target, source_next, source_stop));
    end
  endtask

  // Any record beyond the expected ones shows up as unexpected
  task automatic wait_quiet(int cycles);
    repeat (cycles) tick();
  endtask

  task automatic finish_phase(string what);
    wait_records(expect_count);
    wait_quiet(400);
    $display("%s: %0d records matched, %0d beats taken, clk cycle %0d", what, received, source_next, cycle);
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  // A case that ends on whole region-references can be streamed more than
  // once, and then repeats its records.
  task automatic run_stream_case(string name, bit random_traffic, bit error_checks, int passes);
    load_case(name, 1'b0);
    watchdog_cycles = random_traffic ? 60000 : 30000;
    start_up(1'b1);
    expect_records(EXPECT_MAIN, 0, passes * n_records);
    source_random = random_traffic;
    if (random_traffic)
      ready_mode = READY_RANDOM;
    stream(0, passes * n_beats);
    if (error_checks)
      fork
        finish_phase(name);
        check_error_status();
      join
    else
      finish_phase(name);
    ready_mode = READY_HIGH;
    if (random_traffic)
      $display("%0d cycles with px_valid low inside the stream, %0d with a beat waiting on px_ready, %0d with rec_ready low",
               gap_cycles, held_cycles, drop_cycles);
    check_counters_settled();
    if (error_checks)
      check_error_clear();
    if (error_checks && errors_epoch > 0)
      reset_after_errors();
  endtask

  // ERRORS must also read 0 from the third hclk edge after rst_n falls
  task automatic reset_after_errors();
    logic [31:0] value;
    $display("compute reset after %0d error records", errors_epoch);
    tick();
    reset_with_polling(30);
    repeat (16) @(negedge hclk);
    ahb_read(ADDR_RECORDS, value);
    ahb_read(ADDR_ERRORS, value);
  endtask

  // STATUS.ERROR follows the first error record, and a write of 1 clears it
  task automatic check_error_status();
    logic [31:0] value;
    int          errors_at_clear;
    bit          cleared;
    while (errors_epoch == 0 && received < expect_count)
      @(negedge hclk);
    if (errors_epoch == 0)
      return;
    value = 32'd0;
    for (int i = 0; i < 40 && !value[0]; i++)
      ahb_read(ADDR_STATUS, value);
    if (!value[0])
      fail("STATUS.ERROR not set within 40 reads after an error record");
    cleared = 1'b0;
    for (int i = 0; i < 200 && !cleared; i++) begin
      ahb_read(ADDR_ERRORS, value);
      if (value == errors_epoch) begin
        errors_at_clear = errors_epoch;
        ahb_queue(1'b1, ADDR_STATUS, 32'd0);
        ahb_queue(1'b0, ADDR_STATUS, 32'd0);
        ahb_run();
        if (!op_rdata[1][0] && errors_epoch == errors_at_clear)
          fail("STATUS.ERROR cleared by a write of 0");
        ahb_queue(1'b1, ADDR_STATUS, 32'd1);
        ahb_queue(1'b0, ADDR_ID, 32'd0);
        ahb_queue(1'b0, ADDR_STATUS, 32'd0);
        ahb_run();
        if (errors_epoch == errors_at_clear) begin
          cleared = 1'b1;
          if (op_rdata[2][0])
            fail("STATUS.ERROR still set after a write of 1");
          $display("STATUS.ERROR set after %0d error records and cleared by a write of 1", errors_at_clear);
        end
      end
    end
    if (!cleared)
      fail("ERRORS never settled on the error records received, STATUS.ERROR not cleared");
  endtask

  task automatic check_error_clear();
    logic [31:0] value;
    ahb_write(ADDR_STATUS, 32'h0000_0000);
    ahb_read(ADDR_STATUS, value);
    if (value[0] != error_flag_expected)
      fail("STATUS.ERROR changed by a write of 0");
    ahb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    ahb_read(ADDR_STATUS, value);
    if (value[0])
      fail("STATUS.ERROR still set after a write of 1");
    ahb_read(ADDR_ERRORS, value);
    if (value != (errors_epoch & 32'hFFFF))
      fail("ERRORS changed by clearing STATUS.ERROR");
  endtask

  // ---------------------------------------------------------------------------
  // workload
  // ---------------------------------------------------------------------------

  task automatic run_workload();
    int span;
    int per_rr;
    run_stream_case("workload", 1'b0, 1'b0, 1);
    if (received < 2)
      fail_stop("workload: too few records for a throughput figure");
    span   = int'(last_record_cycle - first_record_cycle);
    per_rr = (span + (received - 1) / 2) / (received - 1);
    $display("workload: %0d records in %0d cycles from the first to the last", received, span);
    $display("FIGURE cycles_per_region_reference %0d", per_rr);
    if (per_rr > CYCLES_PER_RR_MAX)
      fail($sformatf("%0d cycles per region-reference, above the specification's %0d", per_rr, CYCLES_PER_RR_MAX));
  endtask

  // ---------------------------------------------------------------------------
  // reset_compute
  // ---------------------------------------------------------------------------

  // RECORDS and ERRORS are read back to back from before rst_n falls until
  // well after its release.
  bit poll_stop;

  task automatic poll_counters();
    while (!poll_stop) begin
      for (int i = 0; i < 4; i++) begin
        ahb_queue(1'b0, ADDR_RECORDS, 32'd0);
        ahb_queue(1'b0, ADDR_ERRORS, 32'd0);
      end
      ahb_run();
    end
  endtask

  task automatic reset_with_polling(int low_cycles);
    int zero_reads_before;
    zero_reads_before = zero_reads;
    poll_stop         = 1'b0;
    fork
      poll_counters();
      begin
        compute_reset(low_cycles);
        repeat (40) @(negedge hclk);
        poll_stop = 1'b1;
      end
    join
    if (zero_reads == zero_reads_before)
      fail("no counter read fell inside the compute reset");
    $display("%0d counter reads inside the compute reset", zero_reads - zero_reads_before);
  endtask

  task automatic run_reset_compute();
    longint stall_start;
    load_case("reset_compute", 1'b0);
    watchdog_cycles = 40000;
    start_up(1'b1);

    // in mid-traffic, inside an accepted beat
    $display("reset 1: in mid-traffic");
    expect_records(EXPECT_MAIN, 0, split_record);
    stream(0, split_beat);
    wait_beats(4 * BEATS_PER_RR + 37);
    wait_records(2);
    while (!(px_valid && px_ready))
      tick();
    arm_restart(0, split_beat, EXPECT_MAIN, 0, split_record);
    reset_with_polling(30);

    // during a beat stall
    $display("reset 2: during a beat stall");
    wait_beats(2 * BEATS_PER_RR + 50);
    source_paused = 1'b1;
    wait_quiet(80);
    arm_restart(0, split_beat, EXPECT_MAIN, 0, split_record);
    reset_with_polling(30);

    // during a record stall
    $display("reset 3: during a record stall");
    wait_records(1);
    ready_mode  = READY_LOW;
    stall_start = cycle;
    while (ready_low_run < 200) begin
      tick();
      if (cycle - stall_start > PROGRESS_LIMIT)
        fail_stop("with rec_ready low the stream never stopped on a pending record");
    end
    arm_restart(split_beat, n_beats, EXPECT_MAIN, split_record, n_records - split_record);
    reset_with_polling(30);

    finish_phase("segment B");
    check_counters_settled();
  endtask

  // ---------------------------------------------------------------------------
  // reset_fabric
  // ---------------------------------------------------------------------------

  task automatic run_reset_fabric();
    load_case("reset_fabric", 1'b0);
    watchdog_cycles = 30000;
    if (fade_b != DEFAULT_T_FADE || flash_b != DEFAULT_T_FLASH)
      fail_stop("case reset_fabric: segment B must use the default thresholds");

    // two writes before the first fabric reset
    start_up(1'b1);
    expect_records(EXPECT_MAIN, 0, n_records);
    stream(0, n_beats);

    // By beat 40 of segment B the last classification of segment A is over,
    // and the first one of segment B has not started.
    $display("fabric reset 1: in mid-traffic, after two writes");
    wait_beats(split_beat + 40);
    ahb_queue(1'b0, ADDR_T_FADE, 32'd0);
    ahb_queue(1'b0, ADDR_T_FLASH, 32'd0);
    ahb_queue(1'b0, ADDR_ID, 32'd0);
    ahb_queue(1'b0, ADDR_RECORDS, 32'd0);
    ahb_queue(1'b0, ADDR_ERRORS, 32'd0);
    ahb_queue(1'b0, ADDR_STATUS, 32'd0);
    fabric_reset(3);
    if (op_rdata[5][0])
      fail("STATUS.ERROR set after the fabric reset");

    // One write just ahead of the reset, so that its transfer is in flight.
    // The region-reference in ingest must still see the defaults.
    $display("fabric reset 2: one write in flight");
    wait_beats(split_beat + 3 * BEATS_PER_RR + 36);
    ahb_write(ADDR_T_FADE, {20'd0, fade_a});
    repeat (2) @(negedge hclk);
    ahb_queue(1'b0, ADDR_T_FADE, 32'd0);
    ahb_queue(1'b0, ADDR_T_FLASH, 32'd0);
    fabric_reset(3);

    // after the last classification, while records are still in flight
    $display("fabric reset 3: write in the first cycle after release");
    wait_beats(n_beats);
    wait_quiet(90);
    if (received >= n_records)
      fail("no record left in flight for the third fabric reset");
    ahb_queue(1'b1, ADDR_T_FLASH, 32'h0000_05A3);
    ahb_queue(1'b0, ADDR_ID, 32'd0);
    ahb_queue(1'b0, ADDR_T_FLASH, 32'd0);
    ahb_queue(1'b0, ADDR_T_FADE, 32'd0);
    fabric_reset(3);
    if (op_rdata[2] != 32'h0000_05A3)
      fail("the write in the first cycle after hresetn rose was lost");

    finish_phase("segments A and B");
    check_counters_settled();
  endtask

  // ---------------------------------------------------------------------------
  // thresholds
  // ---------------------------------------------------------------------------

  task automatic run_thresholds();
    int target_mode;
    int fabric_mode;
    load_case("thresholds", 1'b1);
    watchdog_cycles = 40000;
    if (n_beats != BEATS_PER_RR * n_records || n_records < 16)
      fail_stop("case thresholds must hold at least 16 whole region-references");
    start_up(1'b0);

    // two writes, then a compute reset while their transfer is in flight
    $display("thresholds: two writes, then a compute reset");
    write_thresholds(fade_a, flash_a);
    repeat (3) @(negedge hclk);
    tick();
    compute_reset(20);
    wait_ports_open();

    // alternative pair written while region-reference 6 is in ingest
    $display("thresholds: alternative pair written in mid-traffic");
    expect_records(EXPECT_EITHER, 0, n_records);
    main_until = 6;
    alt_from   = 7;
    stream(0, n_beats);
    wait_beats(6 * BEATS_PER_RR + 36);
    write_thresholds(fade_alt, flash_alt);
    finish_phase("all region-references");
    $display("%0d records used the alternative pair", alt_records);

    // One write, then a compute reset while its transfer is in flight. Where
    // the pairs differ in both thresholds the write repeats the value held.
    $display("thresholds: one write, then a compute reset");
    if (fade_a != fade_alt && flash_a == flash_alt) begin
      ahb_write(ADDR_T_FADE, {20'd0, fade_a});
      target_mode = EXPECT_MAIN;
    end else if (fade_a == fade_alt && flash_a != flash_alt) begin
      ahb_write(ADDR_T_FLASH, {20'd0, flash_a});
      target_mode = EXPECT_MAIN;
    end else begin
      ahb_write(ADDR_T_FADE, {20'd0, fade_alt});
      target_mode = EXPECT_ALT;
    end
    repeat (3) @(negedge hclk);
    arm_restart(0, 4 * BEATS_PER_RR, target_mode, 0, 4);
    tick();
    compute_reset(20);
    finish_phase("region-references 0 to 3");

    // two writes, then a compute reset
    $display("thresholds: two writes, then a compute reset");
    write_thresholds(fade_a, flash_a);
    repeat (3) @(negedge hclk);
    arm_restart(4 * BEATS_PER_RR, 8 * BEATS_PER_RR, EXPECT_MAIN, 4, 4);
    tick();
    compute_reset(20);
    finish_phase("region-references 4 to 7");

    // In each region-reference one pair is set early, and the other follows
    // two cycles later than in the previous one, so that the changes sweep
    // across the classification. The direction turns with every pass over the
    // case. Each record must come from one whole pair.
    $display("thresholds: pair changed at a sweep of points");
    expect_records(EXPECT_ANY, 8, 64);
    stream(8 * BEATS_PER_RR, 72 * BEATS_PER_RR);
    for (int k = 0; k < 64; k++) begin
      bit alt_first;
      alt_first = (k / n_records) % 2 == 0;
      wait_beats((8 + k) * BEATS_PER_RR + 36);
      if (alt_first)
        write_pair_whole(fade_alt, flash_alt);
      else
        write_pair_whole(fade_a, flash_a);
      wait_beats((8 + k) * BEATS_PER_RR + 56);
      repeat (2 * k) tick();
      if (alt_first)
        write_pair_whole(fade_a, flash_a);
      else
        write_pair_whole(fade_alt, flash_alt);
    end
    finish_phase("region-references 8 to 71, the case repeating");
    $display("%0d records used the alternative pair", alt_records);
    wait_sync_idle();

    // fabric resets, where one of the pairs is the defaults
    if (fade_alt == DEFAULT_T_FADE && flash_alt == DEFAULT_T_FLASH)
      fabric_mode = EXPECT_ALT;
    else if (fade_a == DEFAULT_T_FADE && flash_a == DEFAULT_T_FLASH)
      fabric_mode = EXPECT_MAIN;
    else
      fabric_mode = -1;
    if (fabric_mode < 0) begin
      $display("thresholds: neither pair is the defaults, fabric resets are left to the reset_fabric run");
    end else begin
      $display("thresholds: one write, then a fabric reset");
      ahb_write(ADDR_T_FADE, 32'h0000_03C3);
      repeat (3) @(negedge hclk);
      fabric_reset(3);
      expect_records(fabric_mode, 8, 4);
      stream(8 * BEATS_PER_RR, 12 * BEATS_PER_RR);
      finish_phase("region-references 8 to 11");
      $display("thresholds: two writes, then a fabric reset");
      write_thresholds(12'h3C3, 12'h5A5);
      repeat (3) @(negedge hclk);
      fabric_reset(3);
      expect_records(fabric_mode, 12, 4);
      stream(12 * BEATS_PER_RR, 16 * BEATS_PER_RR);
      finish_phase("region-references 12 to 15");
    end
  endtask

  // ---------------------------------------------------------------------------
  // registers
  // ---------------------------------------------------------------------------

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] patterns [6];
    bit          busy_seen;

    watchdog_cycles = 20000;
    case_name       = "registers";

    // reset values, the first read in the first cycle after hresetn rises
    repeat (8) @(negedge hclk);
    port_checks_on = 1'b1;
    release_fabric_with_next = 1'b1;
    ahb_queue(1'b0, ADDR_ID, 32'd0);
    ahb_queue(1'b0, ADDR_T_FADE, 32'd0);
    ahb_queue(1'b0, ADDR_T_FLASH, 32'd0);
    ahb_queue(1'b0, ADDR_RECORDS, 32'd0);
    ahb_queue(1'b0, ADDR_ERRORS, 32'd0);
    ahb_queue(1'b0, ADDR_STATUS, 32'd0);
    ahb_run();
    ahb_checks_on = 1'b1;
    if (op_rdata[5][0])
      fail("STATUS.ERROR set after reset");
    repeat (2) @(negedge hclk);
    tick();
    #(clk_half_ns * 0.7);
    rst_n              = 1'b1;
    compute_rise_cycle = cycle;
    wait_ports_open();
    wait_sync_idle();
    ahb_read(ADDR_STATUS, value);
    if (value != 32'd0)
      fail($sformatf("STATUS reads %08h at rest after reset, expected 0", value));
    ahb_read(ADDR_RECORDS, value);
    if (value != 32'd0)
      fail("RECORDS not 0 after reset");
    ahb_read(ADDR_ERRORS, value);
    if (value != 32'd0)
      fail("ERRORS not 0 after reset");

    // read and write of the thresholds, back to back
    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'h0000_0000;
    patterns[2] = 32'h0000_0A5A;
    patterns[3] = 32'h0000_05A5;
    patterns[4] = 32'h1234_5678;
    patterns[5] = 32'h0000_0801;
    for (int i = 0; i < 6; i++) begin
      ahb_queue(1'b1, ADDR_T_FADE, patterns[i]);
      ahb_queue(1'b1, ADDR_T_FLASH, ~patterns[i]);
      ahb_queue(1'b0, ADDR_T_FADE, 32'd0);
      ahb_queue(1'b0, ADDR_T_FLASH, 32'd0);
      ahb_queue(1'b0, ADDR_ID, 32'd0);
      ahb_run();
    end
    ahb_queue(1'b1, ADDR_T_FADE, 32'h0000_0123);
    ahb_queue(1'b0, ADDR_T_FLASH, 32'd0);
    ahb_queue(1'b1, ADDR_T_FLASH, 32'h0000_0456);
    ahb_queue(1'b0, ADDR_T_FADE, 32'd0);
    ahb_queue(1'b0, ADDR_T_FLASH, 32'd0);
    ahb_queue(1'b1, ADDR_T_FADE, 32'h0000_0789);
    ahb_queue(1'b1, ADDR_T_FLASH, 32'h0000_0ABC);
    ahb_queue(1'b0, ADDR_ID, 32'd0);
    ahb_queue(1'b0, ADDR_T_FLASH, 32'd0);
    ahb_queue(1'b0, ADDR_T_FADE, 32'd0);
    ahb_run();

    // SEQ transfers are taken, and every access is a word
    ahb_queue(1'b1, ADDR_T_FADE, 32'h0000_0321, 1'b1, HTRANS_SEQ);
    ahb_queue(1'b1, ADDR_T_FLASH | 12'h003, 32'h0000_03C5, 1'b1, HTRANS_NONSEQ, 1'b1, 3'b000);
    ahb_queue(1'b0, ADDR_T_FADE | 12'h002, 32'd0, 1'b1, HTRANS_SEQ);
    ahb_queue(1'b0, ADDR_T_FLASH | 12'h001, 32'd0, 1'b1, HTRANS_NONSEQ, 1'b1, 3'b000);
    ahb_run();

    // read-only registers ignore writes
    ahb_queue(1'b1, ADDR_ID, 32'hFFFF_FFFF);
    ahb_queue(1'b1, ADDR_RECORDS, 32'hFFFF_FFFF);
    ahb_queue(1'b1, ADDR_ERRORS, 32'hFFFF_FFFF);
    ahb_queue(1'b1, ADDR_STATUS, 32'hFFFF_FFFE);
    ahb_queue(1'b0, ADDR_ID, 32'd0);
    ahb_queue(1'b0, ADDR_RECORDS, 32'd0);
    ahb_queue(1'b0, ADDR_ERRORS, 32'd0);
    ahb_queue(1'b0, ADDR_STATUS, 32'd0);
    ahb_queue(1'b0, ADDR_T_FADE, 32'd0);
    ahb_queue(1'b0, ADDR_T_FLASH, 32'd0);
    ahb_run();
    if (op_rdata[7][0])
      fail("STATUS.ERROR set by a write");

    // unmapped addresses read 0 and ignore writes
    ahb_queue(1'b1, 12'h018, 32'hFFFF_FFFF);
    ahb_queue(1'b1, 12'h804, 32'h0000_0111);
    ahb_queue(1'b1, 12'h408, 32'h0000_0222);
    ahb_queue(1'b1, 12'hFFC, 32'h0000_0333);
    ahb_queue(1'b0, 12'h018, 32'd0);
    ahb_queue(1'b0, 12'h01C, 32'd0);
    ahb_queue(1'b0, 12'h020, 32'd0);
    ahb_queue(1'b0, 12'h040, 32'd0);
    ahb_queue(1'b0, 12'h104, 32'd0);
    ahb_queue(1'b0, 12'h3FC, 32'd0);
    ahb_queue(1'b0, 12'h408, 32'd0);
    ahb_queue(1'b0, 12'h800, 32'd0);
    ahb_queue(1'b0, 12'h804, 32'd0);
    ahb_queue(1'b0, 12'hFFC, 32'd0);
    ahb_queue(1'b0, ADDR_T_FADE, 32'd0);
    ahb_queue(1'b0, ADDR_T_FLASH, 32'd0);
    ahb_run();

    // deselected, idle, busy and stalled address phases are not taken
    ahb_queue(1'b0, ADDR_ID, 32'd0);
    ahb_queue(1'b1, ADDR_T_FADE, 32'h0000_0AAA, 1'b0, HTRANS_NONSEQ);
    ahb_queue(1'b1, ADDR_T_FADE, 32'h0000_0BBB, 1'b1, HTRANS_IDLE);
    ahb_queue(1'b1, ADDR_T_FLASH, 32'h0000_0CCC, 1'b1, HTRANS_BUSY);
    ahb_queue(1'b1, ADDR_T_FLASH, 32'h0000_0DDD, 1'b0, HTRANS_SEQ);
    ahb_queue(1'b0, ADDR_ID, 32'd0, 1'b0, HTRANS_IDLE);
    ahb_queue(1'b1, ADDR_T_FADE, 32'h0000_0EEE, 1'b1, HTRANS_NONSEQ, 1'b0);
    ahb_queue(1'b0, ADDR_ID, 32'd0, 1'b0, HTRANS_IDLE);
    ahb_queue(1'b0, ADDR_T_FADE, 32'd0);
    ahb_queue(1'b0, ADDR_T_FLASH, 32'd0);
    ahb_run();

    // SYNC_BUSY while a threshold transfer is in flight
    wait_sync_idle();
    ahb_queue(1'b1, ADDR_T_FADE, 32'h0000_0155);
    for (int i = 0; i < 6; i++)
      ahb_queue(1'b0, ADDR_STATUS, 32'd0);
    ahb_run();
    busy_seen = 1'b0;
    for (int i = 1; i <= 6; i++)
      busy_seen |= op_rdata[i][1];
    if (!busy_seen)
      fail("STATUS.SYNC_BUSY never high in the six cycles after a threshold write");
    wait_sync_idle();

    // fabric reset with a write in the first cycle after release
    ahb_queue(1'b1, ADDR_T_FLASH, 32'h0000_00F0);
    ahb_queue(1'b0, ADDR_T_FADE, 32'd0);
    ahb_queue(1'b0, ADDR_T_FLASH, 32'd0);
    ahb_queue(1'b0, ADDR_ID, 32'd0);
    ahb_queue(1'b0, ADDR_STATUS, 32'd0);
    fabric_reset(3);
    if (op_rdata[2] != 32'h0000_00F0)
      fail("the write in the first cycle after hresetn rose was lost");
    wait_sync_idle();
    ahb_read(ADDR_STATUS, value);
    if (value != 32'd0)
      fail($sformatf("STATUS reads %08h after the fabric reset settled, expected 0", value));
    $display("registers: all accesses checked");
  endtask

  // ---------------------------------------------------------------------------
  // error_reset
  // ---------------------------------------------------------------------------

  // Records 8 and 9 of the malformed case come from whole region-references
  // with wrong planes, so both carry the error flag. Each ends on a boundary,
  // where ingest idles without stalling and the record can wait for rec_ready.
  // Record 9 is ready about 450 cycles after its first beat is offered.
  localparam int  ERROR_BEAT        = 546;
  localparam int  ERROR_RECORD      = 9;
  localparam int  TWO_ERRORS_BEAT   = 450;
  localparam int  TWO_ERRORS_RECORD = 8;
  localparam int  RECORD_WAIT       = 600;
  localparam int  ERROR_RESET_LOW   = 30;
  localparam int  PHASES            = 25;
  localparam real PHASE_FIRST       = 0.03;
  localparam real PHASE_STEP        = 0.08;

  int phases_without_edge;

  // Time from edge A+2 to the next rising edge of hclk, for a compute reset
  // that follows after the given number of ticks.
  function automatic real phase_after_a2(int ticks);
    real period_ns;
    real edge_a2;
    real offset;
    period_ns = 2.0 * clk_half_ns;
    edge_a2   = $realtime - 0.05 + ticks * period_ns + clk_half_ns + 2.0 * period_ns;
    offset    = edge_a2 - hclk_rise_time;
    while (offset >= 2.0)
      offset = offset - 2.0;
    return 2.0 - offset;
  endfunction

  task automatic align_phase(int ticks, real target, output real phase);
    for (int i = 0; i < 100; i++) begin
      phase = phase_after_a2(ticks);
      if (phase > target - 0.021 && phase < target + 0.021)
        return;
      tick();
    end
    fail_stop($sformatf("bench error: no clk edge found with hclk %0.2f ns after edge A+2", target));
  endtask

  task automatic status_expect(bit expected, string when);
    logic [31:0] value;
    ahb_read(ADDR_STATUS, value);
    if (value[0] !== expected)
      fail($sformatf("STATUS.ERROR reads %0d %s, expected %0d", value[0], when, expected));
  endtask

  // The record waits with rec_ready low, and one cycle of rec_ready sends it
  // at edge A+offset of a compute reset whose edge A+2 lies the given time
  // before a rising edge of hclk.
  task automatic error_before_reset(int offset, real target);
    real   phase;
    string where;
    wait_quiet(RECORD_WAIT);
    align_phase(2 - offset, target, phase);
    ready_mode = READY_ONCE;
    repeat (2 - offset) tick();
    compute_reset(ERROR_RESET_LOW);
    where = $sformatf("edge A%s%0d, next hclk edge %0.2f ns after A+2", offset < 0 ? "-" : "+",
                      offset < 0 ? -offset : offset, phase);
    if (phase > 2.0 * clk_half_ns)
      phases_without_edge++;
    if (received != 1 || last_record_cycle - compute_fall_cycle != offset)
      fail_stop($sformatf("bench error: the error record was not sent at %s", where));

    wait_ports_open();
    status_expect(1'b1, {"after an error record at ", where});
    ahb_write(ADDR_STATUS, 32'h0000_0001);
    status_expect(1'b0, {"after a write of 1 that follows an error record at ", where});

    expect_records(EXPECT_MAIN, ERROR_RECORD, 1);
    stream(ERROR_BEAT, ERROR_BEAT + BEATS_PER_RR);
  endtask

  // Two error records leave ERRORS at 2, Gray 0011, so the compute reset
  // clears two bits at once.
  task automatic two_errors();
    expect_records(EXPECT_MAIN, TWO_ERRORS_RECORD, 2);
    ready_mode = READY_HIGH;
    stream(TWO_ERRORS_BEAT, ERROR_BEAT + BEATS_PER_RR);
    wait_records(2);
    check_counters_settled();
  endtask

  task automatic run_error_reset();
    real phase;
    load_case("malformed", 1'b0);
    watchdog_cycles = 250000;
    if (!record_mem[TWO_ERRORS_RECORD][14] || !record_mem[ERROR_RECORD][14])
      fail_stop("case malformed: records 8 and 9 must carry the error flag");
    start_up(1'b1);

    // error record sent at each edge from A-6 to A+1, A+1 first
    $display("error_reset: one error record from edge A-6 to A+1, %0d phases of hclk each", PHASES);
    phases_without_edge = 0;
    ready_mode = READY_LOW;
    expect_records(EXPECT_MAIN, ERROR_RECORD, 1);
    stream(ERROR_BEAT, ERROR_BEAT + BEATS_PER_RR);
    for (int offset = 1; offset >= -6; offset--)
      for (int k = 0; k < PHASES; k++)
        error_before_reset(offset, PHASE_FIRST + PHASE_STEP * k);
    wait_quiet(RECORD_WAIT);
    ready_mode = READY_HIGH;
    finish_phase("last error record");
    $display("error_reset: %0d resets, %0d of them with no hclk edge between A+2 and A+3",
             8 * PHASES, phases_without_edge);

    // compute reset with no record in flight, ERROR clear and ERRORS at 2
    $display("error_reset: compute reset with STATUS.ERROR 0 and ERRORS 2");
    for (int k = 0; k < PHASES; k++) begin
      two_errors();
      ahb_write(ADDR_STATUS, 32'h0000_0001);
      status_expect(1'b0, "after a write of 1");
      align_phase(0, PHASE_FIRST + PHASE_STEP * k, phase);
      compute_reset(ERROR_RESET_LOW);
      wait_ports_open();
      repeat (8) @(negedge hclk);
      status_expect(1'b0, $sformatf("after a compute reset with no error record in flight, hclk %0.2f ns after A+2", phase));
    end

    // compute reset with no record in flight, ERROR set
    $display("error_reset: compute reset with STATUS.ERROR 1");
    two_errors();
    tick();
    compute_reset(ERROR_RESET_LOW);
    wait_ports_open();
    repeat (8) @(negedge hclk);
    status_expect(1'b1, "after a compute reset with no error record in flight");
    ahb_write(ADDR_STATUS, 32'h0000_0001);
    status_expect(1'b0, "after a write of 1");

    // fabric reset clears it, and the next error record sets it again
    $display("error_reset: fabric reset with STATUS.ERROR 1");
    two_errors();
    ahb_queue(1'b0, ADDR_STATUS, 32'd0);
    fabric_reset(3);
    if (op_rdata[0][0])
      fail("STATUS.ERROR set in the first cycle after a fabric reset");
    repeat (16) @(negedge hclk);
    status_expect(1'b0, "after a fabric reset");
    expect_records(EXPECT_MAIN, ERROR_RECORD, 1);
    stream(ERROR_BEAT, ERROR_BEAT + BEATS_PER_RR);
    finish_phase("error record after the fabric reset");
    check_counters_settled();
  endtask

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  initial begin
    string test;
    int    seed;

    rst_n               = 1'b0;
    hresetn             = 1'b0;
    px_valid            = 1'b0;
    px_data             = '0;
    px_region           = '0;
    px_plane            = '0;
    px_ref              = '0;
    rec_ready           = 1'b1;
    hsel                = 1'b0;
    haddr               = '0;
    htrans              = HTRANS_IDLE;
    hwrite              = 1'b0;
    hsize               = HSIZE_WORD;
    hwdata              = '0;
    hready              = 1'b1;
    scan_en             = 1'b0;
    scan_in             = '0;

    cycle               = 0;
    hclk_edges          = 0;
    fail_count          = 0;
    watchdog_cycles     = 20000;
    compute_fall_cycle  = 0;
    compute_rise_cycle  = 0;
    compute_fall_hclk   = 0;
    compute_fall_seen   = 1'b0;
    port_checks_on      = 1'b0;
    ahb_checks_on       = 1'b0;
    source_next         = 0;
    source_stop         = 0;
    source_paused       = 1'b0;
    source_random       = 1'b0;
    source_restart      = 1'b0;
    gap_percent         = 0;
    gap_regime_left     = 0;
    ready_seen          = 1'b0;
    ready_low_run       = 0;
    beats_accepted      = 0;
    first_offer_pending = 1'b0;
    gap_cycles          = 0;
    held_cycles         = 0;
    drop_cycles         = 0;
    offer_valid         = 1'b0;
    offer_beat          = '0;
    ready_mode          = READY_HIGH;
    drop_percent        = 0;
    drop_regime_left    = 0;
    records_epoch       = 0;
    errors_epoch        = 0;
    records_before      = 0;
    errors_before       = 0;
    error_flag_expected = 1'b0;
    op_count            = 0;
    release_fabric_with_next = 1'b0;
    shadow_fade         = DEFAULT_T_FADE;
    shadow_flash        = DEFAULT_T_FLASH;
    count_last[0]       = 0;
    count_last[1]       = 0;
    count_last_valid[0] = 1'b0;
    count_last_valid[1] = 1'b0;
    zero_reads          = 0;
    poll_stop           = 1'b0;
    restart_armed       = 1'b0;
    case_name           = "none";
    n_beats             = 1;
    n_records           = 1;
    expect_records(EXPECT_MAIN, 0, 0);

    test = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    source_seed = 32'h9E37_79B9 ^ seed;
    sink_seed   = 32'h85EB_CA6B ^ (seed * 7);
    $display("test %s, seed %0d", test, seed);

    case (test)
      "workload":      run_workload();
      "backpressure":  run_stream_case("backpressure", 1'b1, 1'b0, 1);
      "reset_compute": run_reset_compute();
      "reset_fabric":  run_reset_fabric();
      "thresholds":    run_thresholds();
      "malformed":     run_stream_case("malformed", 1'b0, 1'b1, 3);
      "corner":        run_stream_case("corner", 1'b0, 1'b1, 1);
      "registers":     run_registers();
      "error_reset":   run_error_reset();
      default:         fail_stop($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
