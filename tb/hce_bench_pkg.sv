`timescale 1ns/1ps

package hce_bench_pkg;
  import hce_tb_pkg::*;

  localparam int MODE_LOOPBACK = 0;
  localparam int MODE_FAREND = 1;
  localparam int QUIET_AFTER_RISE = 128;
  localparam int RX_FLIT_SLOTS = 8;
  localparam int LINK_BUFFER_DEPTH = 16;
  localparam int LATENCY_LIMIT = 8;
  localparam int LONE_LATENCY = 4;

  typedef struct packed {
    logic [10:0]  stream;
    logic [127:0] header;
    logic [15:0]  gap;
    logic         lone;
    logic [31:0]  vector;
    logic [63:0]  accept_edge;
  } offer_t;

  typedef struct packed {
    logic [10:0]  stream;
    logic [127:0] header;
  } expected_t;

  // Core-domain ports as the bench sees them at a clk_core edge
  typedef struct packed {
    logic         rst_core_n;
    logic         txh_valid;
    logic         txh_ready;
    logic [127:0] txh_data;
    logic [10:0]  txh_stream;
    logic         rxh_valid;
    logic         rxh_ready;
    logic [127:0] rxh_data;
    logic [10:0]  rxh_stream;
    logic         txf_valid;
    logic [255:0] txf_data;
    logic         txf_credit;
    logic         rxf_credit;
    logic [255:0] rxf_data;
    logic [15:0]  scan_out;
  } core_sample_t;

  typedef struct packed {
    logic         txh_valid;
    logic [127:0] txh_data;
    logic [10:0]  txh_stream;
    logic         rxh_ready;
    logic         txf_credit;
    logic         txf_resync;
    logic         rxf_valid;
    logic [255:0] rxf_data;
    logic         rxf_verdict_valid;
    logic         rxf_verdict_ok;
  } core_drive_t;

  class Bench;
    int     errors;
    longint core_edge;

    // Core reset tracking
    int     core_low_edges;
    longint core_since_rise;
    bit     core_clearing;
    bit     quiet_reported[string];
    bit     core_started;
    bit     core_quiet;

    // Models
    TxModel tx_model;
    RxModel rx_model;
    TxModel far_model;

    // Traffic control
    offer_t      tx_queue[$];
    offer_t      tx_offer;
    bit          tx_offer_active;
    int          tx_idle;
    bit          tx_auto;
    int          tx_rate_permille;
    int          tx_full_permille;
    int          auto_streams[$];
    logic [15:0] generator_sequence[STREAM_COUNT];
    logic [43:0] generator_line[STREAM_COUNT];
    bit          rx_stall;
    int          rx_stall_permille;
    int          resync_requests;

    // Expected traffic
    offer_t    tx_expect[$];
    expected_t rx_expect[$];
    bit        rx_holding;
    expected_t rx_held;

    // Link model
    int        link_mode;
    FlitRecord link_queue[$];
    FlitRecord sent_queue[$];
    int        flit_serial;
    int        link_buffer_count;
    int        rx_credits;
    longint    rx_credit_arrivals[$];
    int        rx_credits_returned;
    int        rx_credit_delay;
    int        rx_hold_after_reset;
    int        rx_gap_permille;
    bit        link_deliver;
    bit        rx_credit_overrun_reported;
    longint    tx_credit_due[$];
    int        tx_credit_owed;
    int        tx_credit_delay;
    int        tx_credit_start;
    int        tx_credit_balance;
    int        verdict_latency_min;
    int        verdict_latency_max;
    bit        verdict_hold;
    int        bad_permille;
    int        bad_replay_permille;
    int        bad_plan[int];
    int        spurious_pending;
    bit        spurious_ok;
    bit        spurious_with_flit;
    bit        credit_edges[longint];   // edges at which txf_credit is sampled 1
    bit        spurious_edges[longint]; // edges at which a verdict with no flit is sampled

    // Counts since the last core reset
    longint count_tx_headers;
    longint count_tx_short;
    longint count_tx_full;
    longint count_tx_flits;
    longint count_rx_flits;
    longint count_rx_headers;
    longint count_rx_dropped;
    longint count_rx_bad;
    longint count_verdict_errors;
    longint count_spurious_bad;
    longint count_restore_bound;

    // Measurement
    bit     window_open;
    longint window_tx;
    longint window_rx;
    longint window_cycles;
    bit     latency_check;
    int     latency_max;
    int     latency_checked;

    // Vectors
    logic [10:0]  vector_stream[$];
    logic [127:0] vector_header[$];
    bit           vector_full[$];
    logic [63:0]  vector_lane[$];
    int           vectors_checked;

    // Far-end compressor
    logic [255:0] far_data;
    int           far_lanes;
    FlitRecord    far_record;

    function new();
      errors = 0;
      core_edge = 0;
      core_low_edges = 0;
      core_since_rise = 1000000;
      core_clearing = 1'b0;
      core_started = 1'b0;
      core_quiet = 1'b0;
      tx_model = new(8);
      rx_model = new();
      far_model = new(0);
      tx_offer_active = 1'b0;
      tx_idle = 0;
      tx_auto = 1'b0;
      tx_rate_permille = 1000;
      tx_full_permille = 50;
      rx_stall = 1'b0;
      rx_stall_permille = 0;
      resync_requests = 0;
      rx_holding = 1'b0;
      link_mode = MODE_LOOPBACK;
      flit_serial = 0;
      rx_credit_delay = 1;
      rx_hold_after_reset = 170;
      rx_gap_permille = 0;
      link_deliver = 1'b1;
      tx_credit_delay = 2;
      tx_credit_start = 1;
      tx_credit_balance = 0;
      verdict_latency_min = 4;
      verdict_latency_max = 4;
      verdict_hold = 1'b0;
      bad_permille = 0;
      bad_replay_permille = 0;
      spurious_pending = 0;
      spurious_ok = 1'b1;
      spurious_with_flit = 1'b0;
      window_open = 1'b0;
      window_tx = 0;
      window_rx = 0;
      window_cycles = 0;
      latency_check = 1'b0;
      latency_max = 0;
      latency_checked = 0;
      vectors_checked = 0;
      far_data = '0;
      far_lanes = 0;
      link_clear();
      clear_counts();
      for (int s = 0; s < STREAM_COUNT; s++) begin
        generator_sequence[s] = 16'($urandom);
        generator_line[s] = {12'($urandom), $urandom};
      end
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 50) begin
        $display("ERROR: %s (core cycle %0d, %0t)", message, core_edge, $realtime);
      end else if (errors == 51) begin
        $display("ERROR: further errors are counted but not printed");
      end
    endfunction

    // HEADER GENERATION
    function logic [127:0] build_header(int stream, int sequence_step, longint line_step, logic [35:0] extension);
      generator_sequence[stream] = generator_sequence[stream] + 16'(sequence_step);
      generator_line[stream] = generator_line[stream] + 44'(line_step);
      return make_header($urandom, generator_sequence[stream], generator_line[stream], extension);
    endfunction

    function logic [127:0] short_header(int stream);
      int     sequence_step;
      longint line_step;
      sequence_step = ($urandom_range(3) == 0) ? int'($urandom_range(16, 1)) : int'($urandom_range(3, 1));
      case ($urandom_range(9))
        0: line_step = -2048;
        1: line_step = 2047;
        2: line_step = longint'($urandom_range(4095)) - 2048;
        default: line_step = longint'($urandom_range(128)) - 64;
      endcase
      return build_header(stream, sequence_step, line_step, 36'd0);
    endfunction

    function logic [127:0] full_header(int stream);
      case ($urandom_range(4))
        0: return build_header(stream, 1, 1, {4'd0, $urandom} | 36'd1);
        1: return build_header(stream, int'($urandom_range(40000, 17)), 0, 36'd0);
        2: return build_header(stream, 1, longint'($urandom_range(100000, 2048)) + 1, 36'd0);
        3: return build_header(stream, 1, -2049 - longint'($urandom_range(100000)), 36'd0);
        default: return build_header(stream, 0, 0, 36'd0);
      endcase
    endfunction

    function logic [127:0] random_header(int stream, int full_permille);
      if (int'($urandom_range(999)) < full_permille) begin
        return full_header(stream);
      end
      return short_header(stream);
    endfunction

    function offer_t make_offer(int stream, logic [127:0] header, int gap, bit lone);
      offer_t offer;
      offer.stream = 11'(stream);
      offer.header = header;
      offer.gap = 16'(gap);
      offer.lone = lone;
      offer.vector = '1;
      offer.accept_edge = '0;
      return offer;
    endfunction

    function void push_header(int stream, logic [127:0] header, int gap);
      tx_queue.push_back(make_offer(stream, header, gap, 1'b0));
    endfunction

    function void push_lone(int stream, logic [127:0] header);
      tx_queue.push_back(make_offer(stream, header, 12, 1'b1));
    endfunction

    function void use_streams(int first, int count, int step);
      auto_streams.delete();
      for (int i = 0; i < count; i++) begin
        auto_streams.push_back((first + i * step) % STREAM_COUNT);
      end
    endfunction

    function int random_stream();
      return auto_streams[$urandom_range(auto_streams.size() - 1)];
    endfunction

    function void set_verdict_latency(int low, int high);
      verdict_latency_min = low;
      verdict_latency_max = high;
    endfunction

    function bit core_idle();
      return tx_queue.size() == 0 && !tx_offer_active && tx_expect.size() == 0 && link_queue.size() == 0
             && sent_queue.size() == 0 && rx_expect.size() == 0 && far_lanes == 0;
    endfunction

    function string traffic_state();
      return $sformatf("queued %0d, offered %0d, in TX %0d, link %0d, unjudged %0d, RX expected %0d",
                       tx_queue.size(), tx_offer_active, tx_expect.size(), link_queue.size(),
                       sent_queue.size(), rx_expect.size());
    endfunction

    function void clear_counts();
      count_tx_headers = 0;
      count_tx_short = 0;
      count_tx_full = 0;
      count_tx_flits = 0;
      count_rx_flits = 0;
      count_rx_headers = 0;
      count_rx_dropped = 0;
      count_rx_bad = 0;
      count_verdict_errors = 0;
      count_spurious_bad = 0;
      count_restore_bound = 0;
    endfunction

    // Counters in register order, rx_restored excepted
    function longint expected_counter(int counter);
      case (counter)
        0: return count_tx_headers;
        1: return count_tx_short;
        2: return count_tx_full;
        3: return count_tx_flits;
        4: return count_rx_flits;
        5: return count_rx_headers;
        6: return count_rx_dropped;
        7: return count_rx_bad;
        9: return count_verdict_errors;
        default: return -1;
      endcase
    endfunction

    function void check_counter(string where, int counter, longint value);
      longint expected;
      expected = expected_counter(counter);
      if (counter == 8) begin
        if (value > count_restore_bound) begin
          fail($sformatf("%s: rx_restored is %0d, more than the %0d headers of cancelled flits", where, value,
                         count_restore_bound));
        end
      end else if (counter == 7) begin
        if (value < expected || value > expected + count_spurious_bad) begin
          fail($sformatf("%s: rx_bad_verdicts is %0d, expected %0d", where, value, expected));
        end
      end else if (value != expected) begin
        fail($sformatf("%s: counter %0d is %0d, expected %0d", where, counter, value, expected));
      end
    endfunction

    function void check_core_status(string where, logic [31:0] data);
      int credits;
      credits = (tx_credit_balance > 255) ? 255 : tx_credit_balance;
      if (data[7:0] != 8'(credits) || data[15:8] != 8'd0 || data[23:16] != 8'd0 || data[24] != 1'b0) begin
        fail($sformatf("%s: CORE_STATUS %h, expected %0d TX credits and empty RX buffers", where, data, credits));
      end
    endfunction

    // TRANSMIT FLIT CHECK
    function FlitRecord check_tx_flit(logic [255:0] data);
      FlitRecord   record;
      int          lane;
      int          headers;
      offer_t      entry;
      choice_t     choice;
      bit          full;
      logic [63:0] word;
      logic [63:0] first;
      logic [63:0] second;
      logic [63:0] third;
      int          latency;
      record = new(data, flit_serial);
      flit_serial++;
      lane = 0;
      headers = 0;
      while (lane < 4) begin
        word = data[64*lane +: 64];
        if (word[63:62] == 2'b00) begin
          break;
        end
        if (word[63:62] == 2'b11) begin
          fail($sformatf("txf_ lane %0d has kind 11", lane));
          break;
        end
        if (tx_expect.size() == 0) begin
          fail($sformatf("txf_ lane %0d holds a header that was never accepted", lane));
          break;
        end
        entry = tx_expect.pop_front();
        full = word[63:62] == 2'b10;
        if (full && lane > 1) begin
          fail($sformatf("txf_ full header starts in lane %0d", lane));
        end
        choice = tx_model.choose(int'(entry.stream), entry.header, longint'(entry.accept_edge));
        if (choice == CHOICE_FULL && !full) begin
          fail($sformatf("stream %0d header %h accepted at %0d sent short where it must be full (%s)", entry.stream,
                         entry.header, entry.accept_edge, tx_model.describe(int'(entry.stream))));
        end
        if (choice == CHOICE_SHORT && full) begin
          fail($sformatf("stream %0d header %h accepted at %0d sent full where it must be short (%s)", entry.stream,
                         entry.header, entry.accept_edge, tx_model.describe(int'(entry.stream))));
        end
        tx_model.lanes(int'(entry.stream), entry.header, full, first, second, third);
        if (word !== first) begin
          fail($sformatf("txf_ lane %0d is %h, expected %h (stream %0d, %s)", lane, word, first, entry.stream,
                         full ? "full" : "short"));
        end
        if (full && lane <= 1) begin
          if (data[64*(lane+1) +: 64] !== second || data[64*(lane+2) +: 64] !== third) begin
            fail($sformatf("txf_ full header lanes %0d and %0d do not carry header %h", lane + 1, lane + 2,
                           entry.header));
          end
        end
        if (entry.vector != '1) begin
          check_vector(int'(entry.vector), entry, full, word, data, lane);
        end
        latency = int'(core_edge - 1 - longint'(entry.accept_edge));
        if (latency > latency_max) begin
          latency_max = latency;
        end
        if (latency_check) begin
          latency_checked++;
          if (latency > LATENCY_LIMIT) begin
            fail($sformatf("header on stream %0d presented %0d cycles after accept, over %0d", entry.stream,
                           latency, LATENCY_LIMIT));
          end
          if (entry.lone && latency != LONE_LATENCY) begin
            fail($sformatf("lone header on stream %0d presented %0d cycles after accept, not %0d", entry.stream,
                           latency, LONE_LATENCY));
          end
        end
        tx_model.commit(int'(entry.stream), entry.header, longint'(entry.accept_edge), full);
        if (full) begin
          count_tx_full++;
        end else begin
          count_tx_short++;
        end
        record.source_streams.push_back(int'(entry.stream));
        record.source_headers.push_back(entry.header);
        headers++;
        lane += full ? 3 : 1;
      end
      for (int unused = lane; unused < 4; unused++) begin
        if (data[64*unused +: 64] !== 64'd0) begin
          fail($sformatf("txf_ unused lane %0d is not zero: %h", unused, data[64*unused +: 64]));
        end
      end
      if (headers == 0) begin
        fail("txf_ flit holds no header");
      end
      return record;
    endfunction

    function void check_vector(int index, offer_t entry, bit full, logic [63:0] word, logic [255:0] data, int lane);
      bit model_full;
      vectors_checked++;
      model_full = tx_model.last_own_full;
      if (model_full != vector_full[index]) begin
        fail($sformatf("vector %0d: reference model and vector file disagree on the header kind", index));
      end
      if (full != vector_full[index]) begin
        fail($sformatf("vector %0d: stream %0d sent %s, file says %s", index, entry.stream, full ? "full" : "short",
                       vector_full[index] ? "full" : "short"));
      end else if (word !== vector_lane[index]) begin
        fail($sformatf("vector %0d: lane %h, file says %h", index, word, vector_lane[index]));
      end
      if (full && lane <= 1 && {data[64*(lane+2) +: 64], data[64*(lane+1) +: 64]} !== vector_header[index]) begin
        fail($sformatf("vector %0d: full header lanes differ from the file", index));
      end
    endfunction

    // Returns 0 when the line does not hold a vector.
    function bit add_vector(logic [10:0] stream, logic [127:0] header, byte kind, logic [63:0] lane);
      offer_t offer;
      if (kind != "S" && kind != "F") begin
        return 0;
      end
      offer = make_offer(int'(stream), header, 0, 1'b0);
      offer.vector = 32'(vector_stream.size());
      vector_stream.push_back(stream);
      vector_header.push_back(header);
      vector_full.push_back(kind == "F");
      vector_lane.push_back(lane);
      tx_queue.push_back(offer);
      return 1;
    endfunction

    // Headers that RX finds in a flit
    function int header_count(logic [255:0] data);
      int lane;
      int count;
      lane = 0;
      count = 0;
      while (lane < 4) begin
        if (data[64*lane+62 +: 2] == 2'b01) begin
          lane++;
        end else if (data[64*lane+62 +: 2] == 2'b10 && lane <= 1) begin
          lane += 3;
        end else begin
          break;
        end
        count++;
      end
      return count;
    endfunction

    // RECEIVE SIDE EXPECTATION
    function void accept_verified_flit(FlitRecord record);
      int           lane;
      int           index;
      logic [63:0]  word;
      logic [10:0]  stream;
      logic [127:0] header;
      expected_t    expected;
      lane = 0;
      index = 0;
      while (lane < 4) begin
        word = record.data[64*lane +: 64];
        if (word[63:62] == 2'b01) begin
          if (rx_model.rebuild_short(word, stream, header)) begin
            expected.stream = stream;
            expected.header = header;
            rx_expect.push_back(expected);
            if (index < record.source_headers.size() &&
                (header !== record.source_headers[index] || int'(stream) != record.source_streams[index])) begin
              fail($sformatf("rebuild of stream %0d gives %h, sent header was %h", stream, header,
                             record.source_headers[index]));
            end
          end else begin
            count_rx_dropped++;
          end
          lane++;
        end else if (word[63:62] == 2'b10 && lane <= 1) begin
          header = {record.data[64*(lane+2) +: 64], record.data[64*(lane+1) +: 64]};
          rx_model.take_full(word, header);
          expected.stream = word[61:51];
          expected.header = header;
          rx_expect.push_back(expected);
          lane += 3;
        end else begin
          break;
        end
        index++;
      end
    endfunction

    // LINK MODEL
    function bit choose_bad(FlitRecord record);
      if (bad_plan.exists(record.serial)) begin
        return bad_plan[record.serial] >= record.attempts;
      end
      if (record.attempts == 1) begin
        return int'($urandom_range(999)) < bad_permille;
      end
      return int'($urandom_range(999)) < bad_replay_permille;
    endfunction

    function void plan_bad(int serial, int attempts);
      bad_plan[serial] = attempts;
    endfunction

    function void plan_bad_oldest();
      if (sent_queue.size() > 0) begin
        bad_plan[sent_queue[0].serial] = 1;
      end
    endfunction

    function void link_clear();
      link_queue.delete();
      sent_queue.delete();
      link_buffer_count = 0;
      rx_credits = 0;
      rx_credit_arrivals.delete();
      rx_credits_returned = 0;
      rx_credit_overrun_reported = 1'b0;
      tx_credit_due.delete();
      tx_credit_owed = 0;
    endfunction

    // The link layer sees our core reset on rst_core_n itself: while it is
    // low the link drops its RX credits, pending verdicts and flits in flight.
    function void link_step(core_sample_t sample, inout core_drive_t drive);
      FlitRecord record;
      bit        presented;
      bit        bad;
      int        latency;
      drive.rxf_valid = 1'b0;
      drive.rxf_data = sample.rxf_data;
      drive.rxf_verdict_valid = 1'b0;
      drive.rxf_verdict_ok = 1'($urandom_range(1));
      drive.txf_credit = 1'b0;
      if (!sample.rst_core_n) begin
        link_clear();
        return;
      end

      // RX credits
      if (sample.rxf_credit === 1'b1) begin
        rx_credit_arrivals.push_back(core_edge + longint'(rx_credit_delay));
        rx_credits_returned++;
      end
      while (rx_credit_arrivals.size() > 0 && rx_credit_arrivals[0] <= core_edge) begin
        rx_credits++;
        void'(rx_credit_arrivals.pop_front());
      end
      if (rx_credits + rx_credit_arrivals.size() > RX_FLIT_SLOTS && !rx_credit_overrun_reported) begin
        rx_credit_overrun_reported = 1'b1;
        fail($sformatf("link layer holds %0d RX credits, more than the %0d flit slots",
                       rx_credits + rx_credit_arrivals.size(), RX_FLIT_SLOTS));
      end
      if (core_since_rise == longint'(rx_hold_after_reset) && rx_credits_returned != RX_FLIT_SLOTS) begin
        fail($sformatf("RX returned %0d credits after the core reset, expected %0d", rx_credits_returned,
                       RX_FLIT_SLOTS));
      end

      // Flit to RX
      presented = 1'b0;
      if (link_queue.size() > 0 && rx_credits > 0 && link_deliver && core_since_rise >= longint'(rx_hold_after_reset)
          && int'($urandom_range(999)) >= rx_gap_permille) begin
        record = link_queue.pop_front();
        record.attempts++;
        latency = int'($urandom_range(verdict_latency_max, verdict_latency_min));
        record.present_edge = core_edge + 1;
        record.due_edge = record.present_edge + longint'((latency < 1) ? 1 : latency);
        rx_credits--;
        drive.rxf_valid = 1'b1;
        drive.rxf_data = record.data;
        count_rx_flits++;
        sent_queue.push_back(record);
        presented = 1'b1;
        if (record.attempts == 1 && link_mode == MODE_LOOPBACK) begin
          link_buffer_count--;
          tx_credit_due.push_back(core_edge + longint'(tx_credit_delay));
        end
      end

      // Verdict
      if (!verdict_hold && sent_queue.size() > 0 && sent_queue[0].present_edge <= core_edge
          && sent_queue[0].due_edge <= core_edge + 1) begin
        record = sent_queue[0];
        bad = choose_bad(record);
        drive.rxf_verdict_valid = 1'b1;
        drive.rxf_verdict_ok = !bad;
        if (!bad) begin
          void'(sent_queue.pop_front());
          accept_verified_flit(record);
        end else begin
          count_rx_bad++;
          for (int i = sent_queue.size() - 1; i >= 0; i--) begin
            count_restore_bound += header_count(sent_queue[i].data);
            link_queue.push_front(sent_queue[i]);
          end
          sent_queue.delete();
        end
      end else if (spurious_pending > 0 && (sent_queue.size() == 0 || sent_queue[0].present_edge > core_edge)
                   && (!spurious_with_flit || presented)) begin
        drive.rxf_verdict_valid = 1'b1;
        drive.rxf_verdict_ok = spurious_ok;
        spurious_pending--;
        count_verdict_errors++;
        if (!spurious_ok) begin
          count_spurious_bad++;
        end
      end

      // TX credits
      // The link's own sixteen credits go out once it has seen rst_core_n
      // high at an edge, so the first is taken at the second edge after the rise.
      // After a reset low at one edge only, that is also the first edge at
      // which the domain takes its inputs.
      if (core_since_rise == longint'(tx_credit_start)) begin
        tx_credit_owed += LINK_BUFFER_DEPTH;
      end
      for (int i = tx_credit_due.size() - 1; i >= 0; i--) begin
        if (tx_credit_due[i] <= core_edge) begin
          tx_credit_owed++;
          tx_credit_due.delete(i);
        end
      end
      if (tx_credit_owed > 0) begin
        drive.txf_credit = 1'b1;
        tx_credit_owed--;
      end
    endfunction

    // CORE DOMAIN MONITORS
    // Each output is reported at its first wrong edge of a reset only, so
    // that a reset that failed to act leaves room for the other messages.
    function void check_quiet_output(string name, logic value);
      if (value !== 1'b0 && !quiet_reported.exists(name)) begin
        quiet_reported[name] = 1'b1;
        fail($sformatf("%s is not 0 while the core is in reset or sweeping (first such edge of this reset)", name));
      end
    endfunction

    function void check_core_quiet(core_sample_t sample);
      check_quiet_output("txh_ready", sample.txh_ready);
      check_quiet_output("rxh_valid", sample.rxh_valid);
      check_quiet_output("txf_valid", sample.txf_valid);
      check_quiet_output("rxf_credit", sample.rxf_credit);
    endfunction

    function bit monitor_tx_accept(core_sample_t sample);
      offer_t entry;
      if (core_quiet || sample.txh_valid !== 1'b1 || sample.txh_ready !== 1'b1) begin
        return 1'b0;
      end
      entry = tx_offer;
      entry.accept_edge = core_edge;
      tx_expect.push_back(entry);
      count_tx_headers++;
      if (window_open) begin
        window_tx++;
      end
      return 1'b1;
    endfunction

    function void monitor_tx_flit(core_sample_t sample);
      FlitRecord record;
      if (core_quiet || sample.txf_valid !== 1'b1) begin
        return;
      end
      count_tx_flits++;
      if (tx_credit_balance < 1) begin
        fail("txf_valid without a credit");
      end else begin
        tx_credit_balance--;
      end
      record = check_tx_flit(sample.txf_data);
      if (link_mode == MODE_LOOPBACK) begin
        link_queue.push_back(record);
        link_buffer_count++;
        if (link_buffer_count > LINK_BUFFER_DEPTH) begin
          fail("link buffer overflow: TX sent more flits than it holds credits");
        end
      end else begin
        tx_credit_due.push_back(core_edge + longint'(tx_credit_delay));
      end
    endfunction

    function void monitor_rx_header(core_sample_t sample);
      expected_t expected;
      if (rx_holding && sample.rst_core_n && !core_quiet) begin
        if (sample.rxh_valid !== 1'b1 || sample.rxh_stream !== rx_held.stream || sample.rxh_data !== rx_held.header) begin
          fail("rxh_ header withdrawn or changed before it was taken");
        end
      end
      rx_holding = 1'b0;
      if (core_quiet || sample.rxh_valid !== 1'b1) begin
        return;
      end
      if (sample.rxh_ready !== 1'b1) begin
        rx_holding = 1'b1;
        rx_held.stream = sample.rxh_stream;
        rx_held.header = sample.rxh_data;
        return;
      end
      count_rx_headers++;
      if (window_open) begin
        window_rx++;
      end
      if (rx_expect.size() == 0) begin
        fail($sformatf("rxh_ header %h on stream %0d with none expected", sample.rxh_data, sample.rxh_stream));
        return;
      end
      expected = rx_expect.pop_front();
      if (sample.rxh_stream !== expected.stream || sample.rxh_data !== expected.header) begin
        fail($sformatf("rxh_ stream %0d header %h, expected stream %0d header %h", sample.rxh_stream,
                       sample.rxh_data, expected.stream, expected.header));
      end
    endfunction

    function void flush_core();
      quiet_reported.delete();
      tx_model.reset();
      rx_model.reset();
      tx_expect.delete();
      rx_expect.delete();
      rx_holding = 1'b0;
      link_clear();
      tx_credit_balance = 0;
      clear_counts();
      spurious_pending = 0;
    endfunction

    function void tx_drive_step(bit taken, core_sample_t sample, inout core_drive_t drive);
      int stream;
      if (taken) begin
        tx_offer_active = 1'b0;
        tx_idle = 0;
      end
      if (!tx_offer_active) begin
        if (tx_queue.size() > 0) begin
          if (tx_idle >= int'(tx_queue[0].gap)) begin
            tx_offer = tx_queue.pop_front();
            tx_offer_active = 1'b1;
          end
        end else if (tx_auto && auto_streams.size() > 0 && int'($urandom_range(999)) < tx_rate_permille) begin
          stream = random_stream();
          tx_offer = make_offer(stream, random_header(stream, tx_full_permille), 0, 1'b0);
          tx_offer_active = 1'b1;
        end
      end
      if (!tx_offer_active) begin
        tx_idle++;
      end
      drive.txh_valid = tx_offer_active;
      drive.txh_data = tx_offer_active ? tx_offer.header : sample.txh_data;
      drive.txh_stream = tx_offer_active ? tx_offer.stream : sample.txh_stream;
    endfunction

    function void resync_step(core_sample_t sample, inout core_drive_t drive);
      int index;
      drive.txf_resync = 1'b0;
      if (resync_requests > 0 && sample.rst_core_n && !core_quiet) begin
        drive.txf_resync = 1'b1;
        resync_requests--;
        index = tx_model.open_event(-1, core_edge + 1);
        tx_model.close_event(index, tx_model.generation, core_edge + 2);
        far_model.set_all();
      end
    endfunction

    // Planned pulses go out whatever rst_core_n is. The pulse for R+1 is chosen
    // at edge R, where the link model itself still sees the reset and stays
    // silent.
    function void planned_pulses(inout core_drive_t drive);
      if (credit_edges.exists(core_edge + 1)) begin
        drive.txf_credit = 1'b1;
        credit_edges.delete(core_edge + 1);
      end
      if (spurious_edges.exists(core_edge + 1)) begin
        drive.rxf_verdict_valid = 1'b1;
        drive.rxf_verdict_ok = 1'b1;
        count_verdict_errors++;
        spurious_edges.delete(core_edge + 1);
      end
    endfunction

    // One clk_core edge: check what the design did, then choose the inputs
    // that the design takes at the next edge.
    function core_drive_t core_step(core_sample_t sample);
      core_drive_t drive;
      bit          taken;
      core_edge++;

      // The edge after the first one with rst_core_n low clears the domain
      // even when the reset has risen before it, so inputs there are lost.
      core_clearing = !sample.rst_core_n || core_low_edges == 1;
      if (!sample.rst_core_n) begin
        core_low_edges++;
        core_since_rise = 0;
      end else begin
        core_low_edges = 0;
        core_since_rise++;
      end
      // The domain reset asserts on the first edge with rst_core_n low, so the
      // handshake outputs are judged from the second edge until the sweep ends.
      core_quiet = core_started && ((!sample.rst_core_n && core_low_edges >= 2) ||
                                    (sample.rst_core_n && core_since_rise <= longint'(QUIET_AFTER_RISE)));
      taken = 1'b0;
      if (core_started) begin
        if (core_quiet) begin
          check_core_quiet(sample);
        end
        if (sample.scan_out !== 16'd0) begin
          fail("scan_out is not 0 while scan_mode is 0");
        end
        taken = monitor_tx_accept(sample);
        monitor_tx_flit(sample);
        monitor_rx_header(sample);
        if (!core_clearing && sample.txf_credit === 1'b1) begin
          tx_credit_balance++;
        end
      end
      if (!sample.rst_core_n && core_low_edges == 1) begin
        flush_core();
        core_started = 1'b1;
      end
      if (window_open && !core_quiet && sample.rst_core_n) begin
        window_cycles++;
      end
      link_step(sample, drive);
      planned_pulses(drive);
      resync_step(sample, drive);
      tx_drive_step(taken, sample, drive);
      drive.rxh_ready = !rx_stall && int'($urandom_range(999)) >= rx_stall_permille;
      return drive;
    endfunction

    // FAR-END COMPRESSOR
    function void far_close();
      if (far_lanes > 0) begin
        far_record.data = far_data;
        link_queue.push_back(far_record);
      end
      far_lanes = 0;
      far_data = '0;
    endfunction

    function void far_send(int stream, logic [127:0] header, bit own_flit);
      logic [63:0] first;
      logic [63:0] second;
      logic [63:0] third;
      bit          full;
      full = far_model.encode(stream, header, first, second, third);
      if (far_lanes + (full ? 3 : 1) > 4 || (full && far_lanes > 1)) begin
        far_close();
      end
      if (far_lanes == 0) begin
        far_record = new('0, flit_serial);
        flit_serial++;
      end
      far_data[64*far_lanes +: 64] = first;
      if (full) begin
        far_data[64*(far_lanes+1) +: 64] = second;
        far_data[64*(far_lanes+2) +: 64] = third;
      end
      far_lanes += full ? 3 : 1;
      far_record.source_streams.push_back(stream);
      far_record.source_headers.push_back(header);
      if (own_flit) begin
        far_close();
      end
    endfunction

    // Closes the open flit with a raw lane in each lane left over.
    function void far_close_with(logic [63:0] lane);
      while (far_lanes < 4) begin
        far_data[64*far_lanes +: 64] = lane;
        far_lanes++;
      end
      far_close();
    endfunction

    function int far_last_serial();
      return link_queue[link_queue.size() - 1].serial;
    endfunction

    function void far_setup(int first, int count);
      for (int s = first; s < first + count; s++) begin
        far_send(s, full_header(s), 1'b1);
      end
    endfunction

    function void far_burst(int streams[$], int count, int full_permille, int own_flit_permille);
      int stream;
      for (int i = 0; i < count; i++) begin
        stream = streams[$urandom_range(streams.size() - 1)];
        far_send(stream, random_header(stream, full_permille), int'($urandom_range(999)) < own_flit_permille);
      end
      far_close();
    endfunction
  endclass

endpackage
