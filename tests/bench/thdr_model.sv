`timescale 1ns/1ps

package thdr_model_pkg;

  // register items, then one item per memory line
  localparam int ITEM_CONTROL = 0;
  localparam int ITEM_TPID = 1;
  localparam int ITEM_ETHERTYPE = 2;
  localparam int ITEM_SEED = 3;
  localparam int ITEM_DEFAULT = 4;
  localparam int ITEM_MEM_ADDR = 5;
  localparam int ITEM_STAGING = 6;
  localparam int ITEM_FT = 16;
  localparam int ITEM_CTX = ITEM_FT + 512;
  localparam int ITEM_PROG = ITEM_CTX + 512;
  localparam int ITEM_FB = ITEM_PROG + 256;
  localparam int ITEMS = ITEM_FB + 512;

  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
  localparam longint AWAITING_ACK = NEVER - 1;
  localparam int FRAME_MAX = 2048;
  localparam int STEP_CAP = 64;

  localparam bit [127:0] ALL = '1;

  // register addresses
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_CONTROL = 8'h01;
  localparam bit [7:0] REG_TPID = 8'h02;
  localparam bit [7:0] REG_ETHERTYPE = 8'h03;
  localparam bit [7:0] REG_HASH_SEED = 8'h04;
  localparam bit [7:0] REG_DEFAULT = 8'h05;
  localparam bit [7:0] REG_FRAMES = 8'h08;
  localparam bit [7:0] REG_DROPPED = 8'h09;
  localparam bit [7:0] REG_DESCRIPTORS = 8'h0A;
  localparam bit [7:0] REG_MISSES = 8'h0B;
  localparam bit [7:0] REG_ERRORS = 8'h0C;
  localparam bit [7:0] REG_MEM_ADDR = 8'h10;
  localparam bit [7:0] REG_MEM_DATA0 = 8'h11;
  localparam bit [7:0] REG_MEM_CMD = 8'h15;

  localparam bit [31:0] ID_VALUE = 32'h5448_4452;
  localparam bit [31:0] TPID_RESET = 32'h88A8_8100;
  localparam bit [31:0] ETHERTYPE_RESET = 32'hFC3D_AEFE;

  localparam int MEM_FLOW_TABLE = 0;
  localparam int MEM_FLOW_CONTEXT = 1;
  localparam int MEM_PROGRAM = 2;
  localparam int MEM_FRAME_BUFFER = 3;

  // random numbers
  class thdr_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    function bit [31:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // program encoding
  function automatic bit [41:0] walk_rule(int len_byte, int len_lsb, int len_width,
                                          int scale_a, int scale_b, bit scale_b_en,
                                          int constant, bit round4, int min_adv,
                                          bit chain_en, int chain_byte, int chain_bit);
    bit [41:0] rule;
    rule = '0;
    rule[4:0] = 5'(len_byte);
    rule[8:5] = 4'(len_lsb);
    rule[12:9] = 4'(len_width);
    rule[15:13] = 3'(scale_a);
    rule[18:16] = 3'(scale_b);
    rule[19] = scale_b_en;
    rule[25:20] = 6'(constant);
    rule[26] = round4;
    rule[32:27] = 6'(min_adv);
    rule[33] = chain_en;
    rule[38:34] = 5'(chain_byte);
    rule[41:39] = 3'(chain_bit);
    return rule;
  endfunction

  function automatic bit [19:0] payload_rule(int prb_byte, int prb_lsb, int prb_width, int bytes_per_prb);
    bit [19:0] rule;
    rule = '0;
    rule[4:0] = 5'(prb_byte);
    rule[8:5] = 4'(prb_lsb);
    rule[12:9] = 4'(prb_width);
    rule[19:13] = 7'(bytes_per_prb);
    return rule;
  endfunction

  function automatic bit [12:0] field_select(int field_byte, int field_lsb, int field_width);
    return {4'(field_width), 4'(field_lsb), 5'(field_byte)};
  endfunction

  function automatic bit [127:0] program_line0(bit two_line, int field_count, int app_adv, int timing_byte,
                                               bit [41:0] section, bit [41:0] extension, bit [19:0] payload);
    bit [127:0] line;
    line = '0;
    line[0] = two_line;
    line[4:1] = 4'(field_count);
    line[10:5] = 6'(app_adv);
    line[15:11] = 5'(timing_byte);
    line[57:16] = section;
    line[99:58] = extension;
    line[119:100] = payload;
    return line;
  endfunction

  function automatic int roundup4(int value);
    return (value + 3) & ~3;
  endfunction

  // flow table index
  function automatic int flow_index(bit roe, bit [11:0] vlan, bit [15:0] flow, bit [31:0] seed);
    bit [28:0] key;
    bit [28:0] a;
    bit [28:0] b;
    bit [28:0] c;
    bit [8:0] index;
    key = {roe, vlan, flow};
    a = key ^ seed[28:0];
    b = a + (a << 5);
    c = b ^ (b >> 11);
    index = c[8:0] ^ c[17:9] ^ c[26:18] ^ {7'b0, c[28:27]};
    return int'(index);
  endfunction

  function automatic bit [63:0] flow_entry(bit valid, bit roe, bit [11:0] vlan, bit [15:0] flow,
                                           bit [7:0] program_index, bit [7:0] queue);
    return {valid, roe, vlan, flow, program_index, queue, 18'b0};
  endfunction

  function automatic bit [63:0] context_entry(bit seq_valid, bit [7:0] expected, bit [31:0] stream_offset);
    return {seq_valid, 23'b0, expected, stream_offset};
  endfunction

  // frame as taken at the ingress
  class thdr_frame;
    byte unsigned data[$];
    int length;
    bit macerr;
    bit complete;
    bit oversize;
    longint beat_cyc[$];
    longint beat_valid_cyc[$];
    longint first_cyc;
    int tag;
    int slot;

    function new();
      length = 0;
      macerr = 0;
      complete = 0;
      oversize = 0;
      first_cyc = 0;
      tag = 0;
      slot = 0;
    endfunction

    function int stored();
      return length > FRAME_MAX ? FRAME_MAX : length;
    endfunction
  endclass

  // expected record and its latency reference
  class thdr_expect;
    bit [127:0] value;
    bit [127:0] care;
    int header_end;
  endclass

  typedef struct {
    int kind;
    int start;
    bit roe;
    bit [11:0] vlan;
    bit [15:0] flow;
    bit [7:0] seq;
    int roe_length;
    bit hit;
    bit miss;
    bit seqerr;
    bit seqerr_known;
    bit [7:0] queue;
    bit [127:0] line0;
    bit [127:0] line1;
    bit [31:0] offset;
    bit offset_known;
  } message_t;

  localparam int MSG_KEYED = 0;
  localparam int MSG_UNKEYED = 1;
  localparam int MSG_TRUNCATED = 2;

  // one alternative outcome of a frame
  class thdr_path;
    bit [31:0] choice_bits;
    int choice_used;
    int new_count;
    int touched[$];
    bit [127:0] ov_value[int];
    bit [127:0] ov_known[int];
    bit ov_pending[int];
    thdr_expect records[$];
    bit ambiguous;
    string reason;
    bit dropped;
    bit [15:0] tuser;
    bit [15:0] tuser_care;
    bit walk_error;
    bit error_free;
    int descriptors;
    int misses_low;
    int misses_high;

    function new();
      choice_bits = 0;
      choice_used = 0;
      new_count = 0;
      ambiguous = 0;
      reason = "";
      dropped = 0;
      tuser = 0;
      tuser_care = 0;
      walk_error = 0;
      error_free = 0;
      descriptors = 0;
      misses_low = 0;
      misses_high = 0;
    endfunction

    function void set_ambiguous(string why);
      if (!ambiguous)
        reason = why;
      ambiguous = 1;
    endfunction
  endclass

  class thdr_model;
    bit [127:0] item_value[ITEMS];
    bit [127:0] item_known[ITEMS];
    bit item_alt[ITEMS];
    bit [127:0] item_alt_value[ITEMS];
    longint item_alt_ack[ITEMS];
    longint item_write_ack[ITEMS];
    longint item_write_request[ITEMS];
    int alt_list[$];
    int open_request;

    // counters, from the last core reset
    int frames;
    int dropped;
    int descriptors;
    int misses_low;
    int misses_high;
    int errors;

    int next_tag;
    int next_slot;

    function new();
      for (int i = 0; i < ITEMS; i++) begin
        item_value[i] = '0;
        item_known[i] = '0;
        item_alt[i] = 0;
        item_alt_value[i] = '0;
        item_alt_ack[i] = NEVER;
        item_write_ack[i] = -1;
        item_write_request[i] = -1;
      end
      open_request = -1;
      core_reset();
    endfunction

    // configuration returns to reset values, memories keep their lines
    function void core_reset();
      set_item(ITEM_CONTROL, 0);
      set_item(ITEM_TPID, 128'(TPID_RESET));
      set_item(ITEM_ETHERTYPE, 128'(ETHERTYPE_RESET));
      set_item(ITEM_SEED, 0);
      set_item(ITEM_DEFAULT, 0);
      set_item(ITEM_MEM_ADDR, 0);
      set_item(ITEM_STAGING, 0);
      frames = 0;
      dropped = 0;
      descriptors = 0;
      misses_low = 0;
      misses_high = 0;
      errors = 0;
      next_tag = 0;
      next_slot = 0;
    endfunction

    function void set_item(int id, bit [127:0] value);
      item_value[id] = value;
      item_known[id] = ALL;
      item_alt[id] = 0;
      item_alt_ack[id] = NEVER;
    endfunction

    // a write whose moment against the traffic is not known: frames that
    // start after ack_cyc see it, earlier ones may see either value
    function void pending_write(int id, bit [127:0] value, longint ack_cyc);
      item_write_ack[id] = ack_cyc;
      if (item_alt[id])
        commit_alt(id);
      item_alt[id] = 1;
      item_alt_value[id] = value;
      item_alt_ack[id] = ack_cyc;
      alt_list.push_back(id);
    endfunction

    function void uncertain_write(int id, bit [127:0] value);
      pending_write(id, value, NEVER);
    endfunction

    // an indirect write can reach the sram and be forwarded to messages
    // some cycles before its cfg_ack crosses back, so the line holds either
    // value from the moment the request is presented
    function void request_write(bit [127:0] mem_addr, bit [127:0] staging, longint request_cyc);
      int target;
      bit [127:0] value;
      open_request = -1;
      target = memory_item(mem_addr);
      if (target >= ITEM_FB)
        return;
      value = staging;
      if (memory_bits(mem_addr) == 64)
        value[127:64] = 0;
      pending_write(target, value, AWAITING_ACK);
      item_write_ack[target] = -1;
      item_write_request[target] = request_cyc;
      open_request = target;
    endfunction

    function void commit_alt(int id);
      if (!item_alt[id])
        return;
      item_value[id] = item_alt_value[id];
      item_known[id] = ALL;
      item_alt[id] = 0;
      item_alt_ack[id] = NEVER;
    endfunction

    function void settle(longint before_cyc);
      int keep[$];
      foreach (alt_list[i]) begin
        int id;
        id = alt_list[i];
        if (!item_alt[id])
          continue;
        if (item_alt_ack[id] != NEVER && item_alt_ack[id] < before_cyc)
          commit_alt(id);
        else
          keep.push_back(id);
      end
      alt_list = keep;
    endfunction

    // A lost frame's write-back may have landed after a register write that
    // is still pending on the line, so that write is dropped with the line.
    function void forget(int id, bit [127:0] mask);
      item_known[id] = item_known[id] & ~mask;
      if (mask == ALL) begin
        item_alt[id] = 0;
        item_alt_ack[id] = NEVER;
      end
    endfunction

    // path access

    function void path_touch(thdr_path p, int id);
      if (p.ov_value.exists(id))
        return;
      p.ov_value[id] = item_value[id];
      p.ov_known[id] = item_known[id];
      p.ov_pending[id] = item_alt[id];
      p.touched.push_back(id);
    endfunction

    function bit take_choice(thdr_path p);
      bit take;
      take = p.choice_used < 32 ? p.choice_bits[p.choice_used] : 1'b0;
      p.choice_used++;
      return take;
    endfunction

    function bit [127:0] path_read(thdr_path p, int id, output bit [127:0] known);
      path_touch(p, id);
      if (p.ov_pending[id]) begin
        bit take;
        take = p.choice_used < 32 ? p.choice_bits[p.choice_used] : 1'b0;
        p.choice_used++;
        if (take) begin
          p.ov_value[id] = item_alt_value[id];
          p.ov_known[id] = ALL;
          p.ov_pending[id] = 0;
          p.new_count++;
        end else if (item_alt_ack[id] == NEVER) begin
          // a line that holds one of two values is settled by either choice
          p.ov_pending[id] = 0;
        end
      end
      known = p.ov_known[id];
      return p.ov_value[id];
    endfunction

    function void path_write(thdr_path p, int id, bit [127:0] value, bit [127:0] known);
      path_touch(p, id);
      p.ov_value[id] = value;
      p.ov_known[id] = known;
    endfunction

    // field reads

    // bits of {b[p], b[p+1], b[p+2]} >> lsb, width bits; unknown marks bytes
    // outside the 32-byte window or past the frame's last byte
    function automatic bit [31:0] read_field(thdr_frame f, int length, int base, int field_byte,
                                             int lsb, int width, output bit [31:0] unknown);
      bit [31:0] value;
      value = 0;
      unknown = 0;
      for (int k = 0; k < width; k++) begin
        int j;
        int index;
        j = lsb + k;
        if (j > 23)
          continue;
        index = field_byte + 2 - j / 8;
        if (index > 31 || base + index >= length)
          unknown[k] = 1;
        else
          value[k] = f.data[base + index][j % 8];
      end
      return value;
    endfunction

    function automatic bit read_bit(thdr_frame f, int length, int base, int bit_byte, int bit_index,
                                    output bit unknown);
      unknown = 0;
      if (bit_byte > 31 || base + bit_byte >= length) begin
        unknown = 1;
        return 0;
      end
      return f.data[base + bit_byte][bit_index];
    endfunction

    // one section or extension step; returns the advance, or sets error
    function automatic int rule_step(thdr_path p, thdr_frame f, int length, int start, int bound,
                                     bit [41:0] rule, output bit error);
      bit [31:0] field;
      bit [31:0] unknown;
      int advance;
      int minimum;
      int limit;
      error = 0;
      minimum = rule[32:27] > 4 ? int'(rule[32:27]) : 4;
      limit = bound < length ? bound : length;
      field = read_field(f, length, start, rule[4:0], rule[8:5], rule[12:9], unknown);
      if (unknown != 0) begin
        if (start + minimum > limit) begin
          error = 1;
          return 0;
        end
        p.set_ambiguous($sformatf("length field past the frame at byte %0d", start));
        return 0;
      end
      advance = int'(field << rule[15:13]);
      if (rule[19])
        advance += int'(field << rule[18:16]);
      advance += int'(rule[25:20]);
      if (rule[26])
        advance = roundup4(advance);
      if (advance < minimum || start + advance > limit) begin
        error = 1;
        return 0;
      end
      return advance;
    endfunction

    // frame evaluation

    function thdr_path evaluate_path(thdr_frame f, bit [31:0] choices);
      thdr_path p;
      bit [127:0] known;
      bit [31:0] tpid;
      bit [31:0] ethertype;
      bit [31:0] seed;
      bit [31:0] default_reg;
      int length;
      int offset;
      int tags;
      bit [11:0] vlan;
      bit [15:0] frame_type;
      bit other;
      bit roe_frame;
      message_t messages[$];
      bit walk_error;
      int count;
      bit miss_low;
      bit miss_high;
      bit seqerr_low;
      bit seqerr_high;
      bit seqerr_mask;
      int misses_low_count;
      int misses_high_count;
      bit roe_pending;
      int roe_index;
      int roe_add;
      bit good;
      bit [127:0] eof;
      bit [127:0] eof_care;

      p = new();
      p.choice_bits = choices;
      length = f.stored();
      good = !f.macerr && !f.oversize;

      tpid = 32'(path_read(p, ITEM_TPID, known));
      ethertype = 32'(path_read(p, ITEM_ETHERTYPE, known));
      seed = 32'(path_read(p, ITEM_SEED, known));
      default_reg = 32'(path_read(p, ITEM_DEFAULT, known));

      // ethernet and tags
      other = 0;
      roe_frame = 0;
      vlan = 0;
      tags = 0;
      if (length < 14) begin
        p.set_ambiguous("frame shorter than an ethernet header");
        return p;
      end
      frame_type = {f.data[12], f.data[13]};
      offset = 14;
      while (frame_type == tpid[15:0] || frame_type == tpid[31:16]) begin
        if (tags == 2) begin
          other = 1;
          break;
        end
        if (offset + 4 > length) begin
          p.set_ambiguous("tag cut by the frame end");
          return p;
        end
        if (tags == 0)
          vlan = {f.data[offset][3:0], f.data[offset + 1]};
        frame_type = {f.data[offset + 2], f.data[offset + 3]};
        offset += 4;
        tags++;
      end
      if (!other) begin
        if (frame_type == ethertype[15:0])
          roe_frame = 0;
        else if (frame_type == ethertype[31:16])
          roe_frame = 1;
        else
          other = 1;
      end

      // key scanner
      if (!other && !roe_frame) begin
        int start;
        start = offset;
        forever begin
          message_t m;
          m = '{default: '0};
          m.start = start;
          if (start + 7 > length) begin
            if (start + 2 <= length && f.data[start + 1] != 0 && f.data[start + 1] != 2) begin
              p.set_ambiguous("unkeyed message cut in its common header");
              return p;
            end
            m.kind = MSG_TRUNCATED;
            messages.push_back(m);
            break;
          end
          if (f.data[start + 1] == 0 || f.data[start + 1] == 2) begin
            m.kind = MSG_KEYED;
            m.vlan = vlan;
            m.flow = {f.data[start + 4], f.data[start + 5]};
            m.seq = f.data[start + 6];
          end else begin
            m.kind = MSG_UNKEYED;
          end
          messages.push_back(m);
          if (!f.data[start][0])
            break;
          start = start + 4 + roundup4({f.data[start + 2], f.data[start + 3]});
        end
      end else if (roe_frame) begin
        message_t m;
        m = '{default: '0};
        m.start = offset;
        m.roe = 1;
        if (offset + 8 > length) begin
          m.kind = MSG_TRUNCATED;
        end else begin
          m.kind = MSG_KEYED;
          m.vlan = vlan;
          m.flow = {8'h00, f.data[offset + 1]};
          m.seq = f.data[offset + 7];
          m.roe_length = {f.data[offset + 2], f.data[offset + 3]};
        end
        messages.push_back(m);
      end

      // flow unit
      roe_pending = 0;
      roe_index = 0;
      roe_add = 0;
      foreach (messages[i]) begin
        bit [127:0] entry;
        bit [127:0] line;
        int index;
        int program_index;
        if (messages[i].kind != MSG_KEYED)
          continue;
        index = flow_index(messages[i].roe, messages[i].vlan, messages[i].flow, seed);
        entry = path_read(p, ITEM_FT + index, known);
        if (known[63:0] != '1) begin
          p.set_ambiguous($sformatf("flow table entry 0x%0h not known", index));
          return p;
        end
        messages[i].hit = entry[63] && entry[62] == messages[i].roe && entry[61:50] == messages[i].vlan
                          && entry[49:34] == messages[i].flow;
        if (messages[i].hit) begin
          bit [127:0] context_value;
          bit [127:0] context_known;
          program_index = int'(entry[33:26]);
          messages[i].queue = entry[25:18];
          context_value = path_read(p, ITEM_CTX + index, context_known);
          messages[i].seqerr = context_value[63] && context_value[39:32] != messages[i].seq;
          messages[i].seqerr_known = context_known[63] && (!context_value[63] || context_known[39:32] == '1);
          messages[i].offset = context_value[31:0];
          messages[i].offset_known = context_known[31:0] == '1;
          context_value[63] = 1;
          context_value[39:32] = messages[i].seq + 8'd1;
          context_known[63] = 1;
          context_known[39:32] = '1;
          path_write(p, ITEM_CTX + index, context_value, context_known);
          if (messages[i].roe) begin
            roe_pending = 1;
            roe_index = index;
            roe_add = messages[i].roe_length;
          end
        end else begin
          messages[i].miss = 1;
          messages[i].seqerr_known = 1;
          program_index = int'(default_reg[7:0]);
          messages[i].queue = default_reg[15:8];
        end
        line = path_read(p, ITEM_PROG + program_index, known);
        if (known != ALL) begin
          p.set_ambiguous($sformatf("program line 0x%0h not known", program_index));
          return p;
        end
        messages[i].line0 = line;
        messages[i].line1 = '0;
        if (line[0]) begin
          messages[i].line1 = path_read(p, ITEM_PROG + ((program_index + 1) & 255), known);
          if (known != ALL) begin
            p.set_ambiguous($sformatf("program line 0x%0h not known", program_index + 1));
            return p;
          end
        end
      end

      // frame end entry commits the stream offset
      if (roe_pending && good) begin
        bit [127:0] context_value;
        bit [127:0] context_known;
        context_value = path_read(p, ITEM_CTX + roe_index, context_known);
        context_value[31:0] = context_value[31:0] + 32'(roe_add);
        path_write(p, ITEM_CTX + roe_index, context_value, context_known);
      end

      // walker
      walk_error = 0;
      count = 0;
      miss_low = 0;
      miss_high = 0;
      seqerr_low = 0;
      seqerr_high = 0;
      seqerr_mask = 0;
      misses_low_count = 0;
      misses_high_count = 0;
      foreach (messages[i]) begin
        if (messages[i].kind == MSG_KEYED) begin
          miss_high |= messages[i].miss;
          misses_high_count += messages[i].miss;
          if (!messages[i].seqerr_known)
            seqerr_mask = 1;
          seqerr_high |= messages[i].seqerr;
        end
      end

      if (!other) begin
        foreach (messages[i]) begin
          message_t m;
          int start;
          int bound;
          int app_adv;
          int timing_byte;
          bit [23:0] timing;
          bit [23:0] timing_care;
          bit [41:0] section_rule;
          bit [41:0] extension_rule;
          bit [19:0] payload;
          int low_steps;
          int high_steps;
          bit cap_pending;
          bit concatenated;
          m = messages[i];
          start = m.start;
          if (m.kind == MSG_TRUNCATED) begin
            walk_error = 1;
            break;
          end
          concatenated = 0;
          if (!m.roe) begin
            int payload_size;
            concatenated = f.data[start][0];
            payload_size = {f.data[start + 2], f.data[start + 3]};
            // an unkeyed last message that runs past the frame's end may
            // or may not count as a step past it; both outcomes are taken
            if (m.kind == MSG_UNKEYED) begin
              if (concatenated)
                continue;
              if (start + 4 + payload_size > length)
                p.error_free = 1;
              break;
            end
            if (payload_size < 4) begin
              walk_error = 1;
              break;
            end
            bound = start + 4 + payload_size;
            offset = start + 8;
            if (offset > length) begin
              walk_error = 1;
              break;
            end
          end else begin
            bound = start + 8 + m.roe_length;
            offset = start + 8;
          end
          // a step or skip past byte 4,095 is past the message end
          if (bound > 4095)
            bound = 4095;

          // the result is used from here on
          miss_low |= m.miss;
          misses_low_count += m.miss;
          seqerr_low |= m.seqerr;

          // application header
          app_adv = int'(m.line0[10:5]);
          timing_byte = int'(m.line0[15:11]);
          section_rule = m.line0[57:16];
          extension_rule = m.line0[99:58];
          payload = m.line0[119:100];
          if (offset == bound && app_adv != 0) begin
            p.set_ambiguous("application header at the message end");
            return p;
          end
          timing = 0;
          timing_care = 0;
          for (int k = 0; k < 3; k++) begin
            int index;
            index = timing_byte + k;
            if (index <= 31 && offset + index < length) begin
              timing[23 - 8 * k -: 8] = f.data[offset + index];
              timing_care[23 - 8 * k -: 8] = 8'hFF;
            end
          end
          // a RoE miss reads no context, so its stream offset is left free
          if (m.roe) begin
            timing = m.offset[23:0];
            timing_care = m.offset_known && !m.miss ? 24'hFFFFFF : 24'h0;
          end
          if (offset + app_adv > bound || offset + app_adv > length) begin
            walk_error = 1;
            break;
          end
          offset += app_adv;

          // sections
          low_steps = 0;
          high_steps = 2;
          cap_pending = 0;
          while (offset < bound) begin
            int section_start;
            int advance;
            int skip;
            bit step_error;
            bit chain;
            bit unknown_bit;
            bit [31:0] prb;
            bit [31:0] prb_unknown;
            bit [127:0] descriptor;
            bit [127:0] care;
            thdr_expect record;
            int position;
            int header_end;
            bit skip_error;
            bit skip_known;
            bit issue;

            section_start = offset;
            low_steps++;
            high_steps++;
            step_error = 0;
            advance = 0;
            if (low_steps > STEP_CAP) begin
              step_error = 1;
            end else begin
              if (high_steps > STEP_CAP) begin
                p.set_ambiguous("section step near the step cap");
                return p;
              end
              advance = rule_step(p, f, length, section_start, bound, section_rule, step_error);
              if (p.ambiguous)
                return p;
            end
            header_end = section_start + advance - 1;

            skip = 0;
            skip_known = 1;
            if (payload[19:13] != 0) begin
              prb = read_field(f, length, section_start, payload[4:0], payload[8:5], payload[12:9], prb_unknown);
              if (prb_unknown != 0 && !step_error) begin
                p.set_ambiguous("PRB count past the frame");
                return p;
              end
              skip_known = prb_unknown == 0;
              skip = int'(prb) * int'(payload[19:13]);
            end

            // section descriptor, issued once its extension chain is walked
            descriptor = '0;
            care = ALL;
            descriptor[127] = 0;
            descriptor[126:119] = 8'(f.tag);
            descriptor[118] = 0;
            descriptor[117] = m.miss;
            descriptor[116] = m.seqerr;
            care[116] = m.seqerr_known;
            descriptor[115] = m.roe;
            descriptor[114:107] = m.queue;
            descriptor[95:85] = 11'(skip);
            care[95:85] = {11{skip_known}};
            descriptor[84:61] = timing;
            care[84:61] = timing_care;
            position = 0;
            for (int field = 0; field < int'(m.line0[4:1]) && field < 9; field++) begin
              bit [12:0] select;
              bit [31:0] value;
              bit [31:0] unknown;
              int width;
              select = m.line1[13 * field +: 13];
              width = int'(select[12:9]);
              value = read_field(f, length, section_start, select[4:0], select[8:5], width, unknown);
              for (int k = 0; k < width; k++) begin
                if (position + k <= 60) begin
                  descriptor[position + k] = value[k];
                  care[position + k] = !unknown[k];
                end
              end
              position += width;
            end
            offset = section_start + advance;

            // the section step itself failed
            if (step_error) begin
              walk_error = 1;
              break;
            end

            // extension chain
            chain = 0;
            if (section_rule[33]) begin
              chain = read_bit(f, length, section_start, section_rule[38:34], section_rule[41:39], unknown_bit);
              if (unknown_bit) begin
                p.set_ambiguous("chain bit past the frame");
                return p;
              end
            end
            while (chain && !step_error) begin
              int extension_start;
              extension_start = offset;
              low_steps++;
              high_steps++;
              if (low_steps > STEP_CAP) begin
                step_error = 1;
                break;
              end
              if (high_steps > STEP_CAP)
                cap_pending = 1;
              advance = rule_step(p, f, length, extension_start, bound, extension_rule, step_error);
              if (p.ambiguous)
                return p;
              if (step_error)
                break;
              offset = extension_start + advance;
              chain = 0;
              if (extension_rule[33]) begin
                chain = read_bit(f, length, extension_start, extension_rule[38:34], extension_rule[41:39], unknown_bit);
                if (unknown_bit) begin
                  p.set_ambiguous("chain bit past the frame");
                  return p;
                end
              end
            end
            descriptor[106:96] = 11'(offset);
            header_end = offset - 1;

            // payload skip
            skip_error = 0;
            if (!step_error && payload[19:13] != 0) begin
              high_steps++;
              if (high_steps > STEP_CAP)
                cap_pending = 1;
              if (offset + skip > bound || offset + skip > length)
                skip_error = 1;
              else
                offset += skip;
            end
            if (cap_pending && !step_error && !skip_error) begin
              p.set_ambiguous("section near the step cap");
              return p;
            end

            // a failed extension step issues no descriptor, a payload skip
            // past the frame's last byte but not past E issues it, and one
            // past E may or may not
            if (step_error) begin
              issue = 0;
            end else if (!skip_error) begin
              issue = 1;
            end else begin
              issue = offset + skip <= bound || take_choice(p);
              care[118] = 0;
              header_end = -1;
            end
            if (issue) begin
              record = new();
              record.value = descriptor;
              record.care = care;
              record.header_end = header_end;
              p.records.push_back(record);
              count++;
            end
            if (step_error || skip_error) begin
              walk_error = 1;
              break;
            end
          end
          if (walk_error)
            break;
          if (cap_pending) begin
            p.set_ambiguous("message end near the step cap");
            return p;
          end
          if (!concatenated)
            break;
        end
      end

      // end-of-frame record
      eof = '0;
      eof_care = ALL;
      eof[127] = 1;
      eof[126:119] = 8'(f.tag);
      eof[118] = walk_error;
      eof_care[118] = walk_error || !p.error_free;
      // messages that the walker never reached after an error may or may
      // not count towards the frame's miss and sequence error flags
      eof[117] = miss_low;
      eof_care[117] = miss_low == miss_high;
      eof[116] = seqerr_low;
      eof_care[116] = seqerr_low == seqerr_high && !seqerr_mask;
      eof[115] = roe_frame;
      // a RoE header cut by tlast may or may not count as carried
      if (roe_frame && messages.size() > 0 && messages[0].kind == MSG_TRUNCATED)
        eof_care[115] = 0;
      eof[114] = other;
      // an oversize frame ends at the cut, before its tlast carries the MAC error flag
      eof[113] = f.macerr;
      eof_care[113] = !f.oversize;
      eof[112] = f.oversize;
      eof[111] = f.macerr || f.oversize;
      eof[110:103] = 8'(count);
      eof[102:91] = 12'(length);
      begin
        thdr_expect record;
        record = new();
        record.value = eof;
        record.care = eof_care;
        record.header_end = -1;
        p.records.push_back(record);
      end

      p.dropped = f.macerr || f.oversize;
      p.tuser = {4'b0, other, eof[116], eof[117], walk_error, 8'(f.tag)};
      p.tuser_care = {4'hF, 1'b1, eof_care[116], eof_care[117], 1'b1, 8'hFF};
      p.walk_error = walk_error;
      p.descriptors = count;
      p.misses_low = misses_low_count;
      p.misses_high = misses_high_count;
      return p;
    endfunction

    // every combination of the pending writes that the frame may have seen
    function void evaluate(thdr_frame f, ref thdr_path paths[$]);
      int bits;
      bit grown;
      settle(f.first_cyc - 2);
      bits = 0;
      do begin
        int needed;
        paths.delete();
        needed = bits;
        for (int v = 0; v < (1 << bits); v++) begin
          thdr_path p;
          p = evaluate_path(f, 32'(v));
          paths.push_back(p);
          if (p.choice_used > needed)
            needed = p.choice_used;
        end
        grown = needed > bits;
        bits = needed;
      end while (grown && bits <= 8);
    endfunction

    function bit path_matches(thdr_path p, bit [127:0] got[$]);
      if (p.records.size() != got.size())
        return 0;
      foreach (got[i])
        if (((got[i] ^ p.records[i].value) & p.records[i].care) != 0)
          return 0;
      return 1;
    endfunction

    // the chosen outcome becomes the model's state; lines on which the
    // other matching outcomes disagree are no longer known
    function void commit(thdr_path chosen, thdr_path others[$]);
      foreach (chosen.touched[i]) begin
        int id;
        bit [127:0] differ;
        bit pending_seen;
        bit landed_seen;
        bit [127:0] landed_value;
        id = chosen.touched[i];
        differ = 0;
        pending_seen = chosen.ov_pending[id];
        landed_seen = !chosen.ov_pending[id];
        landed_value = chosen.ov_value[id];
        foreach (others[j])
          if (others[j] != chosen && others[j].ov_value.exists(id)) begin
            differ |= others[j].ov_value[id] ^ chosen.ov_value[id];
            if (others[j].ov_pending[id]) begin
              pending_seen = 1;
            end else begin
              landed_seen = 1;
              landed_value = others[j].ov_value[id];
            end
          end
        item_value[id] = chosen.ov_value[id];
        item_known[id] = chosen.ov_known[id] & ~differ;
        // outcomes that agree so far but differ on whether a pending write
        // has landed leave the line holding one of two values. A line that
        // the frame left at the written value keeps its write pending,
        // because a later frame that started before the ack may still read
        // the old value.
        if (item_alt[id] && item_alt_ack[id] != NEVER && pending_seen && landed_seen
            && landed_value != item_alt_value[id]) begin
          item_value[id] = landed_value;
          item_alt_ack[id] = NEVER;
        end else if (item_alt[id] && !chosen.ov_pending[id]) begin
          item_alt[id] = 0;
          item_alt_ack[id] = NEVER;
        end
      end
      descriptors += chosen.descriptors;
      errors += chosen.walk_error;
      dropped += chosen.dropped;
      misses_low += chosen.misses_low;
      misses_high += chosen.misses_high;
    endfunction

    // a dry run with the present state, to keep generated frames away from
    // what the specification leaves open
    function bit frame_is_clear(byte unsigned bytes[$], bit macerr, output string why);
      thdr_frame f;
      thdr_path p;
      f = new();
      f.data = bytes;
      f.length = bytes.size();
      f.oversize = f.length > FRAME_MAX;
      f.macerr = macerr;
      f.tag = 0;
      f.first_cyc = NEVER;
      p = evaluate_path(f, '1);
      why = p.reason;
      return !p.ambiguous;
    endfunction

    // a frame lost in a core reset may have updated the contexts of its
    // flows, and its slot holds part of it. A configuration write still
    // pending may or may not have reached the frame, so the lines under both
    // values are forgotten.
    function void lose_frame(thdr_frame f);
      bit [31:0] tpids[$];
      bit [31:0] ethertypes[$];
      bit [31:0] seeds[$];
      for (int line = 0; line < 128; line++)
        item_known[ITEM_FB + 128 * f.slot + line] = 0;
      tpids.push_back(32'(item_value[ITEM_TPID]));
      ethertypes.push_back(32'(item_value[ITEM_ETHERTYPE]));
      seeds.push_back(32'(item_value[ITEM_SEED]));
      if (item_alt[ITEM_TPID])
        tpids.push_back(32'(item_alt_value[ITEM_TPID]));
      if (item_alt[ITEM_ETHERTYPE])
        ethertypes.push_back(32'(item_alt_value[ITEM_ETHERTYPE]));
      if (item_alt[ITEM_SEED])
        seeds.push_back(32'(item_alt_value[ITEM_SEED]));
      foreach (tpids[t])
        foreach (ethertypes[e])
          foreach (seeds[k])
            forget_frame_flows(f, tpids[t], ethertypes[e], seeds[k]);
    endfunction

    function void forget_frame_flows(thdr_frame f, bit [31:0] tpid, bit [31:0] ethertype, bit [31:0] seed);
      int length;
      int offset;
      int tags;
      bit [11:0] vlan;
      bit [15:0] frame_type;
      length = f.data.size();
      if (length < 14)
        return;
      frame_type = {f.data[12], f.data[13]};
      offset = 14;
      tags = 0;
      vlan = 0;
      while ((frame_type == tpid[15:0] || frame_type == tpid[31:16]) && tags < 2 && offset + 4 <= length) begin
        if (tags == 0)
          vlan = {f.data[offset][3:0], f.data[offset + 1]};
        frame_type = {f.data[offset + 2], f.data[offset + 3]};
        offset += 4;
        tags++;
      end
      if (frame_type == ethertype[31:16]) begin
        if (offset + 2 <= length)
          forget(ITEM_CTX + flow_index(1, vlan, {8'h00, f.data[offset + 1]}, seed), ALL);
      end else if (frame_type == ethertype[15:0]) begin
        int start;
        start = offset;
        while (start + 7 <= length) begin
          forget(ITEM_CTX + flow_index(0, vlan, {f.data[start + 4], f.data[start + 5]}, seed), ALL);
          if (!f.data[start][0])
            break;
          start = start + 4 + roundup4({f.data[start + 2], f.data[start + 3]});
        end
      end
    endfunction

    // ingress write of one beat into the frame buffer
    function void store_beat(int slot, int line, bit [127:0] data, bit [15:0] keep);
      bit [127:0] known;
      for (int i = 0; i < 16; i++)
        known[8 * i +: 8] = {8{keep[i]}};
      item_value[ITEM_FB + 128 * slot + line] = data;
      item_known[ITEM_FB + 128 * slot + line] = known;
    endfunction

    // register port

    function bit mapped(bit [7:0] addr);
      return addr <= 8'h05 || (addr >= 8'h08 && addr <= 8'h0C) || (addr >= 8'h10 && addr <= 8'h15);
    endfunction

    function int memory_item(bit [127:0] mem_addr);
      int line;
      line = int'(mem_addr[8:0]);
      case (int'(mem_addr[18:16]))
        MEM_FLOW_TABLE: return ITEM_FT + line;
        MEM_FLOW_CONTEXT: return ITEM_CTX + line;
        MEM_PROGRAM: return ITEM_PROG + (line & 255);
        default: return ITEM_FB + line;
      endcase
    endfunction

    function int memory_bits(bit [127:0] mem_addr);
      return mem_addr[18:16] <= 1 ? 64 : 128;
    endfunction

    // expected read value with its care mask and a second accepted value
    function void expect_read(bit [7:0] addr, bit quiet, output bit [31:0] value, output bit [31:0] care,
                              output bit [31:0] alt_value, output bit alt);
      int id;
      value = 0;
      care = '1;
      alt = 0;
      alt_value = 0;
      id = -1;
      // bits that a register does not define, and counters while traffic
      // runs, are left free
      case (addr)
        REG_ID: value = ID_VALUE;
        REG_CONTROL: begin id = ITEM_CONTROL; care = 32'h1; end
        REG_TPID: id = ITEM_TPID;
        REG_ETHERTYPE: id = ITEM_ETHERTYPE;
        REG_HASH_SEED: id = ITEM_SEED;
        REG_DEFAULT: begin id = ITEM_DEFAULT; care = 32'hFFFF; end
        REG_FRAMES: begin value = 32'(frames); care = quiet ? '1 : '0; end
        REG_DROPPED: begin value = 32'(dropped); care = quiet ? '1 : '0; end
        REG_DESCRIPTORS: begin value = 32'(descriptors); care = quiet ? '1 : '0; end
        REG_MISSES: begin
          value = 32'(misses_low);
          care = quiet && misses_low == misses_high ? '1 : '0;
        end
        REG_ERRORS: begin value = 32'(errors); care = quiet ? '1 : '0; end
        REG_MEM_ADDR: begin id = ITEM_MEM_ADDR; care = 32'h0007_01FF; end
        8'h11, 8'h12, 8'h13, 8'h14: begin
          int word;
          word = int'(addr - 8'h11);
          value = item_value[ITEM_STAGING][32 * word +: 32];
          care = item_known[ITEM_STAGING][32 * word +: 32];
          if (item_alt[ITEM_STAGING]) begin
            alt = 1;
            alt_value = item_alt_value[ITEM_STAGING][32 * word +: 32];
          end
        end
        REG_MEM_CMD: value = 0;
        default: value = 0;
      endcase
      if (id >= 0) begin
        value = 32'(item_value[id]);
        care = care & 32'(item_known[id]);
        if (item_alt[id] && item_alt_ack[id] != NEVER) begin
          value = 32'(item_alt_value[id]);
          care = care | (id == ITEM_CONTROL ? 32'h1 : id == ITEM_DEFAULT ? 32'hFFFF : '1);
        end else if (item_alt[id]) begin
          alt = 1;
          alt_value = 32'(item_alt_value[id]);
        end
      end
    endfunction

    // state change of a completed write; pending writes to lines that the
    // datapath reads become certain for frames that start after the ack
    function void apply_write(bit [7:0] addr, bit [31:0] data, bit [127:0] mem_addr, bit [127:0] staging,
                              bit [127:0] staging_known, longint ack_cyc, bit certain);
      int id;
      id = -1;
      case (addr)
        REG_CONTROL: id = ITEM_CONTROL;
        REG_TPID: id = ITEM_TPID;
        REG_ETHERTYPE: id = ITEM_ETHERTYPE;
        REG_HASH_SEED: id = ITEM_SEED;
        REG_DEFAULT: id = ITEM_DEFAULT;
        REG_MEM_ADDR: id = ITEM_MEM_ADDR;
        default: ;
      endcase
      if (id >= 0) begin
        bit [127:0] value;
        value = 128'(data);
        if (id == ITEM_CONTROL)
          value = 128'(data[0]);
        if (id == ITEM_DEFAULT)
          value = 128'(data[15:0]);
        if (id == ITEM_MEM_ADDR)
          value = 128'(data & 32'h0007_01FF);
        if (!certain)
          uncertain_write(id, value);
        else if (id == ITEM_TPID || id == ITEM_ETHERTYPE || id == ITEM_SEED || id == ITEM_DEFAULT)
          pending_write(id, value, ack_cyc);
        else
          set_item(id, value);
        return;
      end
      if (addr >= 8'h11 && addr <= 8'h14) begin
        bit [127:0] value;
        int word;
        word = int'(addr - 8'h11);
        commit_alt(ITEM_STAGING);
        value = item_value[ITEM_STAGING];
        value[32 * word +: 32] = data;
        if (certain) begin
          item_value[ITEM_STAGING] = value;
          item_known[ITEM_STAGING][32 * word +: 32] = '1;
        end else begin
          uncertain_write(ITEM_STAGING, value);
        end
        return;
      end
      if (addr == REG_MEM_CMD && data == 2) begin
        int target;
        bit [127:0] value;
        target = memory_item(mem_addr);
        value = staging;
        if (memory_bits(mem_addr) == 64)
          value[127:64] = 0;
        if (target >= ITEM_FB) begin
          item_value[target] = value;
          item_known[target] = certain ? staging_known : 0;
        end else if (open_request == target) begin
          open_request = -1;
          item_write_ack[target] = ack_cyc;
          // a frame that took the write as landed has already settled the line
          if (item_alt[target] && item_alt_ack[target] == AWAITING_ACK)
            item_alt_ack[target] = certain ? ack_cyc : NEVER;
        end else if (!certain) begin
          uncertain_write(target, value);
        end else begin
          pending_write(target, value, ack_cyc);
        end
        return;
      end
      if (addr == REG_MEM_CMD && data == 1) begin
        int target;
        bit [127:0] value;
        bit [127:0] known;
        target = memory_item(mem_addr);
        value = item_value[target];
        known = item_known[target];
        if (item_alt[target] && item_alt_ack[target] != NEVER) begin
          value = item_alt_value[target];
          known = ALL;
        end else if (item_alt[target]) begin
          known = known & ~(value ^ item_alt_value[target]);
        end
        if (memory_bits(mem_addr) == 64) begin
          // the upper half of the staging register is left free
          value[127:64] = item_value[ITEM_STAGING][127:64];
          known[127:64] = 0;
        end
        if (!certain)
          known = 0;
        item_value[ITEM_STAGING] = value;
        item_known[ITEM_STAGING] = known;
        item_alt[ITEM_STAGING] = 0;
        return;
      end
    endfunction

    // a line read back through the register port settles an uncertain line
    function bit check_line(int id, bit [127:0] got, bit [127:0] width_mask, output string why);
      bit [127:0] care;
      care = item_known[id] & width_mask;
      why = "";
      // an acknowledged write is seen by every later read
      if (item_alt[id] && item_alt_ack[id] != NEVER) begin
        if (((got ^ item_alt_value[id]) & width_mask) == 0)
          return 1;
        why = $sformatf("expected %032h after its write", item_alt_value[id]);
        return 0;
      end
      if (((got ^ item_value[id]) & care) == 0) begin
        if (item_alt[id]) begin
          item_alt[id] = 0;
          item_alt_ack[id] = NEVER;
        end
        return 1;
      end
      if (item_alt[id] && ((got ^ item_alt_value[id]) & width_mask) == 0) begin
        commit_alt(id);
        return 1;
      end
      why = $sformatf("expected %032h (care %032h)%s", item_value[id], care,
                      item_alt[id] ? $sformatf(" or %032h", item_alt_value[id]) : "");
      return 0;
    endfunction
  endclass

endpackage
