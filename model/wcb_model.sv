// Write combiner reference model

package wcb_model;

  import wcb_pkg::*;

  typedef bit [LINE_BITS-1:0]  line_t;
  typedef bit [BLOCK_BITS-1:0] block_t;

  localparam int unsigned NO_VERSION = 0;
  localparam int unsigned NO_LIMIT   = 32'hffff_ffff;

  // Pseudo-random source
  // Own generator, so that a seed gives the same traffic in every simulator.
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0) begin
        state = 64'h1;
      end
      void'(next());
      void'(next());
    endfunction

    function bit [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    function int unsigned below(int unsigned limit);
      bit [63:0] value;
      if (limit == 0) begin
        return 0;
      end
      value = next();
      return int'(value[62:31] % limit);
    endfunction

    function int unsigned range(int unsigned low, int unsigned high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

  // Write data encoding
  // Every beat carries its line, its beat number and the write's serial
  // number, so that any beat seen at a port names the exact write it came from.
  function automatic bit [63:0] mix(bit [63:0] value);
    bit [63:0] result;
    result = value ^ (value >> 31);
    result = result * 64'h7fb5_d329_728e_a185;
    result = result ^ (result >> 27);
    result = result * 64'h81da_def4_bc2d_d44d;
    return result ^ (result >> 33);
  endfunction

  function automatic bit [BEAT_BITS-1:0] line_data(line_t line, int unsigned serial, bit beat);
    bit [63:0] word0;
    bit [63:0] word1;
    bit [63:0] word2;
    bit [63:0] word3;
    word0 = {beat, 17'h1_5a5a, line};
    word1 = {serial, ~serial};
    word2 = mix({18'(0), line} ^ {32'(serial), 32'(0)} ^ {63'(0), beat});
    word3 = mix(word2 ^ 64'h0f1e_2d3c_4b5a_6978);
    return {word3, word2, word1, word0};
  endfunction

  function automatic bit decode_data(logic [BEAT_BITS-1:0] data, output line_t line,
                                     output int unsigned serial, output bit beat);
    line = data[LINE_BITS-1:0];
    beat = data[63];
    serial = data[127:96];
    if ($isunknown(data)) begin
      return 0;
    end
    return data == line_data(line, serial, beat);
  endfunction

  function automatic int popcount4(bit [3:0] mask);
    return int'(mask[0]) + int'(mask[1]) + int'(mask[2]) + int'(mask[3]);
  endfunction

  function automatic string line_text(line_t line);
    return $sformatf("line %h (block %h slot %0d)", line, line[LINE_BITS-1:2], line[1:0]);
  endfunction

  // Memory image and egress bookkeeping
  class memory_model;
    // versions of each line, in acceptance order
    int unsigned versions[line_t][$];
    longint      accept_cycle[int unsigned];
    int unsigned last_accepted;

    // media side
    int unsigned sent[line_t];
    int unsigned cut[block_t];
    int unsigned lines_sent;
    int unsigned blocks_sent;
    int unsigned partial_blocks_sent;

    // losses allowed by a reset, and writes that a core reset removed
    int unsigned drop_floor;
    int unsigned core_floor;
    int unsigned keep[line_t];

    function new();
      last_accepted = 0;
      lines_sent = 0;
      blocks_sent = 0;
      partial_blocks_sent = 0;
      drop_floor = 0;
      core_floor = 0;
    endfunction

    // record a write line at its last beat
    function string accept(line_t line, int unsigned serial, longint cycle);
      if (serial <= last_accepted) begin
        return $sformatf("write serial %0d accepted after %0d", serial, last_accepted);
      end
      versions[line].push_back(serial);
      accept_cycle[serial] = cycle;
      last_accepted = serial;
      return "";
    endfunction

    function bit written(line_t line);
      return versions.exists(line);
    endfunction

    function int unsigned newest(line_t line);
      if (!versions.exists(line)) begin
        return NO_VERSION;
      end
      return versions[line][$];
    endfunction

    // newest version at or below a serial limit
    function int unsigned newest_until(line_t line, int unsigned limit);
      int unsigned result;
      result = NO_VERSION;
      if (!versions.exists(line)) begin
        return NO_VERSION;
      end
      for (int index = 0; index < versions[line].size(); index++) begin
        if (versions[line][index] <= limit) begin
          result = versions[line][index];
        end
      end
      return result;
    endfunction

    // first version at or above a serial number
    function int unsigned first_from(line_t line, int unsigned from, bit skip_droppable);
      if (!versions.exists(line)) begin
        return NO_LIMIT;
      end
      for (int index = 0; index < versions[line].size(); index++) begin
        if (versions[line][index] >= from && !(skip_droppable && droppable(versions[line][index]))) begin
          return versions[line][index];
        end
      end
      return NO_LIMIT;
    endfunction

    function bit has_version(line_t line, int unsigned serial);
      if (!versions.exists(line)) begin
        return 0;
      end
      for (int index = 0; index < versions[line].size(); index++) begin
        if (versions[line][index] == serial) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function bit droppable(int unsigned serial);
      return serial < drop_floor;
    endfunction

    function int unsigned sent_version(line_t line);
      return sent.exists(line) ? sent[line] : NO_VERSION;
    endfunction

    // allow every version accepted so far to be lost
    function void allow_drop();
      drop_floor = last_accepted + 1;
    endfunction

    // a core reset empties the directory
    function void core_reset();
      allow_drop();
      core_floor = last_accepted + 1;
    endfunction

    // the newest version of a line must reach the media side
    function void require(line_t line);
      keep[line] = newest(line);
    endfunction

    // Check one block sent to the media side.
    // The lines of a block are the writes to it that were placed before its
    // read-out, so there must be one serial number (the cut) such that every
    // line sent is the newest version below the cut, and every line left out
    // has no version between the previous block's cut and this one.
    function string check_block(block_t block, bit [3:0] mask, int unsigned serial[4]);
      int unsigned previous;
      int unsigned low;
      int unsigned high;
      int unsigned following;
      line_t line;
      previous = cut.exists(block) ? cut[block] : 0;
      low = previous;
      high = NO_LIMIT;
      for (int slot = 0; slot < 4; slot++) begin
        line = {block, 2'(slot)};
        if (mask[slot]) begin
          if (!has_version(line, serial[slot])) begin
            return $sformatf("%s carries write %0d, which was never accepted for it",
                             line_text(line), serial[slot]);
          end
          if (serial[slot] < previous || serial[slot] <= sent_version(line)) begin
            return $sformatf("%s carries write %0d, older than write %0d sent before",
                             line_text(line), serial[slot], sent_version(line));
          end
          if (serial[slot] + 1 > low) begin
            low = serial[slot] + 1;
          end
          following = first_from(line, serial[slot] + 1, 0);
          if (following < high) begin
            high = following;
          end
        end else begin
          following = first_from(line, previous, 1);
          if (following < high) begin
            high = following;
          end
        end
      end
      if (low > high) begin
        return $sformatf("block %h mask %b is not one cut of the writes to it (lines sent up to write %0d, but write %0d to it was accepted earlier and is %s)",
                         block, mask, low - 1, high, "missing or replaced");
      end
      cut[block] = low;
      for (int slot = 0; slot < 4; slot++) begin
        if (mask[slot]) begin
          sent[{block, 2'(slot)}] = serial[slot];
          lines_sent++;
        end
      end
      blocks_sent++;
      if (mask != 4'b1111) begin
        partial_blocks_sent++;
      end
      return "";
    endfunction

    // Check a snoop answer against the writes accepted up to the snoop.
    // A write whose last beat came after the snoop may or may not be seen by
    // it, and while such a write is being stored the snoop may miss.
    function string check_snoop(line_t line, int unsigned limit, bit hit, int unsigned serial);
      int unsigned expected;
      expected = newest_until(line, limit);
      if (hit) begin
        if (expected == NO_VERSION) begin
          return $sformatf("snoop hit on %s, which had no write before the snoop", line_text(line));
        end
        if (serial < core_floor) begin
          return $sformatf("snoop hit on %s returned write %0d, which a core reset dropped",
                           line_text(line), serial);
        end
        if (serial == expected) begin
          return "";
        end
        if (serial > expected && has_version(line, serial)) begin
          return "";
        end
        return $sformatf("snoop hit on %s returned write %0d, the newest before the snoop is %0d",
                         line_text(line), serial, expected);
      end
      if (expected == NO_VERSION || sent_version(line) >= expected || droppable(expected)) begin
        return "";
      end
      // a write to the line accepted after the snoop may make it miss
      if (newest(line) > expected) begin
        return "";
      end
      return $sformatf("snoop missed %s while write %0d was not yet sent (last sent %0d)",
                       line_text(line), expected, sent_version(line));
    endfunction

    // every line written before a fence was sent by its completion
    function string check_fence(int unsigned limit);
      int unsigned expected;
      foreach (versions[line]) begin
        expected = newest_until(line, limit);
        if (expected != NO_VERSION && sent_version(line) < expected) begin
          if (!droppable(expected)) begin
            return $sformatf("fence done while write %0d of %s (accepted before the fence) was not sent",
                             expected, line_text(line));
          end
        end
      end
      return "";
    endfunction

    // lines not yet sent
    function int unsigned unsent_lines();
      int unsigned count;
      count = 0;
      foreach (versions[line]) begin
        if (sent_version(line) < newest(line) && !droppable(newest(line))) begin
          count++;
        end
      end
      return count;
    endfunction

    // media image equals the newest write of every line
    function string check_image();
      int unsigned expected;
      foreach (versions[line]) begin
        expected = newest(line);
        if (sent_version(line) != expected) begin
          if (!droppable(expected) || (keep.exists(line) && sent_version(line) < keep[line])) begin
            return $sformatf("media image of %s holds write %0d, the newest is %0d",
                             line_text(line), sent_version(line), expected);
          end
        end
      end
      return "";
    endfunction
  endclass

  // Media credit counter
  class credit_model;
    int count;
    int limit;
    int overflows;

    function new(int limit_value);
      limit = limit_value;
      reset();
    endfunction

    function void reset();
      count = limit;
      overflows = 0;
    endfunction

    function string start_block(bit [3:0] mask);
      if (count < popcount4(mask)) begin
        return $sformatf("block with mask %b started with %0d credits", mask, count);
      end
      count -= popcount4(mask);
      return "";
    endfunction

    function void credit();
      if (count >= limit) begin
        overflows++;
      end else begin
        count++;
      end
    endfunction
  endclass

  // Register file
  class register_model;
    localparam bit [11:0] ID           = 12'h000;
    localparam bit [11:0] CTRL         = 12'h004;
    localparam bit [11:0] AGE_LIMIT    = 12'h008;
    localparam bit [11:0] AGE_PRESCALE = 12'h00c;
    localparam bit [11:0] STATUS       = 12'h010;
    localparam bit [11:0] ERR_STATUS   = 12'h014;
    localparam bit [11:0] IRQ_ENABLE   = 12'h018;

    localparam bit [31:0] ID_VALUE = 32'h5743_4202;

    bit [31:0] ctrl;
    bit [31:0] age_limit;
    bit [31:0] age_prescale;
    bit [31:0] irq_enable;

    localparam int FENCE_ERROR = 5;

    // error bits that must be set, bits whose event may still be in flight,
    // and events seen at their source that have not reached their edge yet
    bit [5:0] errors;
    bit [5:0] errors_maybe;
    bit [5:0] events_due;

    function new();
      reset();
    endfunction

    function void reset();
      ctrl = 32'h1;
      age_limit = 32'h40;
      age_prescale = 32'h400;
      irq_enable = 32'h0;
      errors = '0;
      errors_maybe = '0;
      events_due = '0;
    endfunction

    // Events
    // An event sets its bit at one clk_cfg edge, after a clearing write taken
    // at that edge, so the bit stays set. A read taken at that edge or before
    // returns the old value, so the bit is not compared until the edge after.
    function void event_due(int index);
      events_due[index] = 1'b1;
      errors_maybe[index] = 1'b1;
    endfunction

    // recorded is 0 for an event that the registers miss while in reset
    function void event_edge(int index, bit recorded);
      events_due[index] = 1'b0;
      if (recorded) begin
        errors[index] = 1'b1;
      end
    endfunction

    function void event_settled(int index);
      if (!events_due[index]) begin
        errors_maybe[index] = 1'b0;
      end
    endfunction

    // a fence done with host_fence_error sets FENCE_ERROR
    function void fence_done(bit error);
      if (error) begin
        event_due(FENCE_ERROR);
      end
    endfunction

    function bit defined(bit [11:0] byte_address);
      bit [11:0] address;
      address = byte_address & 12'hffc;
      return address inside {ID, CTRL, AGE_LIMIT, AGE_PRESCALE, STATUS, ERR_STATUS, IRQ_ENABLE};
    endfunction

    function bit [31:0] strobe_merge(bit [31:0] old_value, bit [31:0] data, bit [3:0] strobe);
      bit [31:0] result;
      result = old_value;
      for (int index = 0; index < 4; index++) begin
        if (strobe[index]) begin
          result[8*index +: 8] = data[8*index +: 8];
        end
      end
      return result;
    endfunction

    // apply a write; returns the expected response
    function bit [1:0] write(bit [11:0] byte_address, bit [31:0] data, bit [3:0] strobe);
      bit [31:0] merged;
      bit [11:0] address;
      address = byte_address & 12'hffc;
      if (!defined(address)) begin
        return 2'b10;
      end
      case (address)
        CTRL: begin
          merged = strobe_merge(ctrl, data, strobe);
          ctrl = merged & 32'h5;
        end
        AGE_LIMIT: begin
          age_limit = strobe_merge(age_limit, data, strobe) & 32'h7f;
        end
        AGE_PRESCALE: begin
          age_prescale = strobe_merge(age_prescale, data, strobe) & 32'hffff;
        end
        ERR_STATUS: begin
          merged = strobe_merge(32'h0, data, strobe);
          errors = errors & ~merged[5:0];
          errors_maybe = (errors_maybe & ~merged[5:0]) | events_due;
        end
        IRQ_ENABLE: begin
          irq_enable = strobe_merge(irq_enable, data, strobe) & 32'h3f;
        end
        default: begin
        end
      endcase
      return 2'b00;
    endfunction

    // expected value of a plain register, and which bits to compare
    function void expect_read(bit [11:0] byte_address, output bit [31:0] value, output bit [31:0] compare,
                              output bit [1:0] response);
      bit [11:0] address;
      address = byte_address & 12'hffc;
      response = defined(address) ? 2'b00 : 2'b10;
      compare = 32'hffff_ffff;
      value = 32'h0;
      case (address)
        ID: value = ID_VALUE;
        CTRL: value = ctrl & 32'h5;
        AGE_LIMIT: value = age_limit;
        AGE_PRESCALE: value = age_prescale;
        STATUS: compare = 32'h0;
        ERR_STATUS: begin
          value = {26'h0, errors};
          compare = ~{26'h0, errors_maybe};
        end
        IRQ_ENABLE: value = irq_enable;
        default: value = 32'h0;
      endcase
    endfunction
  endclass

endpackage
