`timescale 1ns/1ps

package thdr_stimulus_pkg;
  import thdr_model_pkg::*;

  typedef byte unsigned bytes_t[$];

  // frame handed to the ingress driver
  class tx_frame;
    byte unsigned data[$];
    bit macerr;
    int gap_before;
    int beat_gap_percent;
    string name;
    // a paced source: the first beat is not offered before this cycle
    longint not_before = 0;
    // cycles the source waits before offering beat k, for k > 0
    int beat_wait[$];
  endclass

  // program lines
  localparam int PROG_DEFAULT = 8'h10;
  localparam int PROG_U8 = 8'h20;
  localparam int PROG_U9 = 8'h22;
  localparam int PROG_U12 = 8'h24;
  localparam int PROG_U12H = 8'h26;
  localparam int PROG_U14 = 8'h28;
  localparam int PROG_U16 = 8'h2A;
  localparam int PROG_C1 = 8'h30;
  localparam int PROG_C9 = 8'h32;
  localparam int PROG_R = 8'h40;
  localparam int PROG_TLV = 8'h50;
  localparam int PROG_DRAWN = 8'h60;
  localparam int PROG_SWITCH_A = 8'h70;
  localparam int PROG_SWITCH_B = 8'h72;
  localparam int PROG_SWITCH_C = 8'h74;
  // programs of more fields than the extractor's six slots, and of the
  // directed walker checks; only the runs that use them write these lines
  localparam int PROG_U7F = 8'h2C;
  localparam int PROG_U8F = 8'h2E;
  localparam int PROG_C7 = 8'h34;
  localparam int PROG_C8 = 8'h36;
  localparam int PROG_NEED = 8'h38;
  localparam int PROG_SHORT_SKIP = 8'h3A;

  // plane of a program, for the generators
  localparam int PLANE_U = 0;
  localparam int PLANE_C = 1;
  localparam int PLANE_R = 2;
  localparam int PLANE_T = 3;

  class flow_def;
    bit roe;
    bit [11:0] vlan;
    bit [15:0] flow;
    int program_index;
    bit [7:0] queue;
    int plane;
    int header_bytes;
    int bytes_per_prb;
    bit [7:0] seq;
    string name;
  endclass

  function automatic bit [127:0] line_of_fields(bit [12:0] selects[$]);
    bit [127:0] line;
    line = '0;
    foreach (selects[i])
      line[13 * i +: 13] = selects[i];
    return line;
  endfunction

  // u-plane: section header of 4 or 6 bytes, numPrbu in byte 3
  function automatic void uplane_program(int header_bytes, int bytes_per_prb, bit with_fields,
                                         output bit [127:0] line0, output bit [127:0] line1);
    bit [12:0] selects[$];
    selects.push_back(field_select(0, 12, 12));
    selects.push_back(field_select(0, 11, 1));
    selects.push_back(field_select(0, 10, 1));
    selects.push_back(field_select(0, 0, 10));
    selects.push_back(field_select(1, 0, 8));
    if (header_bytes == 6)
      selects.push_back(field_select(2, 0, 8));
    line0 = program_line0(with_fields, with_fields ? selects.size() : 0, 4, 1,
                          walk_rule(0, 0, 0, 0, 0, 0, header_bytes, 0, 4, 0, 0, 0),
                          walk_rule(0, 0, 0, 0, 0, 0, 4, 0, 4, 0, 0, 0),
                          payload_rule(1, 0, 8, bytes_per_prb));
    line1 = with_fields ? line_of_fields(selects) : '0;
  endfunction

  // c-plane section type 1: 8-byte sections, ef in byte 6 bit 7, extLen in byte 1
  function automatic void cplane_program(int fields, output bit [127:0] line0, output bit [127:0] line1);
    bit [12:0] selects[$];
    if (fields == 9) begin
      selects.push_back(field_select(0, 12, 12));
      selects.push_back(field_select(0, 11, 1));
      selects.push_back(field_select(0, 10, 1));
      selects.push_back(field_select(0, 0, 10));
      selects.push_back(field_select(1, 0, 8));
      selects.push_back(field_select(4, 12, 12));
      selects.push_back(field_select(3, 0, 4));
      selects.push_back(field_select(4, 7, 1));
      selects.push_back(field_select(6, 8, 15));
    end else begin
      selects.push_back(field_select(0, 12, 12));
      selects.push_back(field_select(0, 0, 10));
      selects.push_back(field_select(1, 0, 8));
      selects.push_back(field_select(4, 12, 12));
      selects.push_back(field_select(3, 0, 4));
      selects.push_back(field_select(6, 8, 15));
    end
    line0 = program_line0(1, selects.size(), 8, 1,
                          walk_rule(0, 0, 0, 0, 0, 0, 8, 0, 8, 1, 6, 7),
                          walk_rule(0, 8, 8, 2, 0, 0, 0, 0, 4, 1, 0, 7),
                          payload_rule(0, 0, 0, 0));
    line1 = line_of_fields(selects);
  endfunction

  // u-plane, 4-byte section header, 7 or 8 fields, all inside the header:
  // sectionId, its top and low nibbles, rb, symInc, startPrbu, numPrbu and
  // its top nibble
  function automatic void uplane_wide_program(int fields, int bytes_per_prb,
                                              output bit [127:0] line0, output bit [127:0] line1);
    bit [12:0] selects[$];
    selects.push_back(field_select(0, 12, 12));
    selects.push_back(field_select(0, 11, 1));
    selects.push_back(field_select(0, 10, 1));
    selects.push_back(field_select(0, 0, 10));
    selects.push_back(field_select(1, 0, 8));
    selects.push_back(field_select(0, 20, 4));
    selects.push_back(field_select(0, 12, 4));
    if (fields == 8)
      selects.push_back(field_select(1, 4, 4));
    line0 = program_line0(1, selects.size(), 4, 1,
                          walk_rule(0, 0, 0, 0, 0, 0, 4, 0, 4, 0, 0, 0),
                          walk_rule(0, 0, 0, 0, 0, 0, 4, 0, 4, 0, 0, 0),
                          payload_rule(1, 0, 8, bytes_per_prb));
    line1 = line_of_fields(selects);
  endfunction

  // c-plane section type 1 as above, with the first 7 or 8 fields of the nine
  function automatic void cplane_wide_program(int fields, output bit [127:0] line0, output bit [127:0] line1);
    cplane_program(9, line0, line1);
    line0[4:1] = 4'(fields);
    for (int i = fields; i < 9; i++)
      line1[13 * i +: 13] = '0;
  endfunction

  // directed walker check: a 21-byte application header and 4-byte sections
  // with three fields, bytes 2, 3 and 4 of the section (the low byte of the
  // 24-bit word at bytes 0, 1 and 2), so that the section reads its bytes
  // 0 to 4 and no further
  function automatic void need_program(output bit [127:0] line0, output bit [127:0] line1);
    bit [12:0] selects[$];
    selects.push_back(field_select(0, 0, 8));
    selects.push_back(field_select(1, 0, 8));
    selects.push_back(field_select(2, 0, 8));
    line0 = program_line0(1, 3, 21, 0,
                          walk_rule(0, 0, 0, 0, 0, 0, 4, 0, 4, 0, 0, 0),
                          walk_rule(0, 0, 0, 0, 0, 0, 4, 0, 4, 0, 0, 0),
                          payload_rule(0, 0, 0, 0));
    line1 = line_of_fields(selects);
  endfunction

  // roe: 4-byte application header, 4-byte sections, 25 bytes a PRB
  function automatic void roe_program(output bit [127:0] line0, output bit [127:0] line1);
    bit [12:0] selects[$];
    selects.push_back(field_select(0, 8, 15));
    selects.push_back(field_select(1, 0, 8));
    line0 = program_line0(1, selects.size(), 4, 0,
                          walk_rule(0, 0, 0, 0, 0, 0, 4, 0, 4, 0, 0, 0),
                          walk_rule(0, 0, 0, 0, 0, 0, 4, 0, 4, 0, 0, 0),
                          payload_rule(1, 0, 8, 25));
    line1 = line_of_fields(selects);
  endfunction

  // length-driven sections: advance roundup4(5 * byte 2 + 4), chained
  // extensions of 4 * (byte 1 bits 5:0) + 4 bytes, PRB count in byte 3 bits 3:0;
  // a field is read from the 24-bit word at its byte, so byte p alone is
  // taken from the word at p - 2
  function automatic void tlv_program(output bit [127:0] line0, output bit [127:0] line1);
    bit [12:0] selects[$];
    selects.push_back(field_select(0, 12, 12));
    selects.push_back(field_select(0, 0, 8));
    selects.push_back(field_select(4, 4, 13));
    line0 = program_line0(1, selects.size(), 4, 0,
                          walk_rule(0, 0, 8, 0, 2, 1, 4, 1, 8, 1, 1, 0),
                          walk_rule(0, 8, 6, 2, 0, 0, 4, 0, 4, 1, 0, 7),
                          payload_rule(1, 0, 4, 49));
    line1 = line_of_fields(selects);
  endfunction

  // bits lsb to lsb + width - 1 of the 24-bit word at byte p of a header
  function automatic int word_bits(byte unsigned b[$], int base, int p, int lsb, int width);
    int value;
    value = 0;
    for (int k = 0; k < width && lsb + k <= 23; k++) begin
      int j;
      j = lsb + k;
      value |= int'(b[base + p + 2 - j / 8][j % 8]) << k;
    end
    return value;
  endfunction

  function automatic void set_word_bits(ref byte unsigned b[$], input int base, input int p, input int lsb,
                                        input int width, input int value);
    for (int k = 0; k < width && lsb + k <= 23; k++) begin
      int j;
      j = lsb + k;
      b[base + p + 2 - j / 8][j % 8] = value[k];
    end
  endfunction

  // a section or extension rule drawn at random; every byte that it reads
  // lies below its constant, so inside the header that it describes
  class drawn_rule;
    int len_byte;
    int len_lsb;
    int len_width;
    int scale_a;
    int scale_b;
    int constant;
    bit round4;
    int min_adv;
    int chain_byte;
    int chain_bit;

    function void draw(thdr_random rng, int reach);
      len_width = rng.range(1, 4);
      len_lsb = rng.range(0, 24 - len_width);
      len_byte = rng.range(0, reach - 2);
      scale_a = rng.range(0, 3);
      scale_b = rng.range(0, 3);
      chain_byte = rng.range(0, reach);
      chain_bit = rng.range(0, 7);
      constant = reach + 1 + rng.range(0, 4);
      round4 = rng.chance(50);
      min_adv = rng.range(0, constant);
    endfunction

    function bit [41:0] encoded();
      return walk_rule(len_byte, len_lsb, len_width, scale_a, scale_b, 1, constant, round4, min_adv,
                       1, chain_byte, chain_bit);
    endfunction

    function int advance(int field);
      int value;
      value = (field << scale_a) + (field << scale_b) + constant;
      return round4 ? roundup4(value) : value;
    endfunction

    // header bytes with a small length field and the chain bit as asked;
    // the rest, the bits around the field included, are random
    function bytes_t header(thdr_random rng, bit chain);
      bytes_t b;
      int length;
      put_random(b, rng, constant);
      set_word_bits(b, 0, len_byte, len_lsb, len_width, rng.range(0, 3));
      b[chain_byte][chain_bit] = chain;
      length = advance(word_bits(b, 0, len_byte, len_lsb, len_width));
      put_random(b, rng, length - b.size());
      return b;
    endfunction
  endclass

  // a program of drawn rules, with fields that read whole bytes of the
  // section header's window, six of them from byte first_byte on
  class drawn_program;
    drawn_rule section;
    drawn_rule extension;
    int prb_byte;
    int prb_lsb;
    int prb_width;
    int bytes_per_prb;
    int app_adv;
    int timing_byte;
    int field_count;
    bit [12:0] selects[$];

    function void draw(thdr_random rng, int first_byte);
      section = new();
      extension = new();
      section.draw(rng, rng.range(3, 31));
      extension.draw(rng, rng.range(3, 12));
      prb_width = rng.range(1, 3);
      prb_lsb = rng.range(0, 24 - prb_width);
      prb_byte = rng.range(0, section.constant - 3);
      bytes_per_prb = rng.range(1, 40);
      app_adv = 4 * rng.range(0, 4);
      timing_byte = rng.range(0, 29);
      selects.delete();
      for (int i = 0; i < 6; i++) begin
        int position;
        position = (first_byte + i) % 32;
        if (position < 2)
          selects.push_back(field_select(0, 16 - 8 * position, 8));
        else
          selects.push_back(field_select(position - 2, 0, 8));
      end
      for (int i = 0; i < 3; i++)
        selects.push_back(field_select(rng.range(0, 31), rng.range(0, 23), rng.range(0, 15)));
      field_count = rng.chance(60) ? 9 : rng.range(6, 8);
    endfunction

    function void lines(output bit [127:0] line0, output bit [127:0] line1);
      line0 = program_line0(1, field_count, app_adv, timing_byte, section.encoded(), extension.encoded(),
                            payload_rule(prb_byte, prb_lsb, prb_width, bytes_per_prb));
      line1 = line_of_fields(selects);
    endfunction

    // application header, then sections with their extensions and payload
    function bytes_t body(thdr_random rng, int sections);
      bytes_t b;
      put_random(b, rng, app_adv);
      for (int s = 0; s < sections; s++) begin
        bytes_t header;
        int extensions;
        int prbs;
        extensions = rng.chance(40) ? rng.range(1, 2) : 0;
        header = section.header(rng, extensions > 0);
        set_word_bits(header, 0, prb_byte, prb_lsb, prb_width, rng.range(0, 3));
        header[section.chain_byte][section.chain_bit] = extensions > 0;
        // the payload field may overlap the length field, so the header is
        // cut or grown to the advance that its final bytes give
        while (header.size() > section.advance(word_bits(header, 0, section.len_byte, section.len_lsb,
                                                         section.len_width)))
          void'(header.pop_back());
        while (header.size() < section.advance(word_bits(header, 0, section.len_byte, section.len_lsb,
                                                         section.len_width)))
          put8(header, rng.next());
        prbs = word_bits(header, 0, prb_byte, prb_lsb, prb_width);
        append(b, header);
        for (int e = 0; e < extensions; e++)
          append(b, extension.header(rng, e < extensions - 1));
        put_random(b, rng, prbs * bytes_per_prb);
      end
      return b;
    endfunction
  endclass

  // byte helpers
  function automatic void put8(ref byte unsigned b[$], input int value);
    b.push_back(8'(value));
  endfunction

  function automatic void put16(ref byte unsigned b[$], input int value);
    b.push_back(8'(value >> 8));
    b.push_back(8'(value));
  endfunction

  function automatic void put_random(ref byte unsigned b[$], input thdr_random rng, input int count);
    for (int i = 0; i < count; i++)
      b.push_back(8'(rng.next()));
  endfunction

  function automatic void append(ref byte unsigned b[$], input byte unsigned tail[$]);
    foreach (tail[i])
      b.push_back(tail[i]);
  endfunction

  // ethernet header with up to two tags; the first tag carries vlan
  function automatic bytes_t ethernet(thdr_random rng, int tags, bit [11:0] vlan, int frame_type,
                                      bit [15:0] tpid0, bit [15:0] tpid1);
    bytes_t b;
    put16(b, 16'h0200);
    put_random(b, rng, 4);
    put16(b, 16'h0200);
    put_random(b, rng, 4);
    for (int t = 0; t < tags; t++) begin
      bit [2:0] priority_code;
      bit [11:0] id;
      put16(b, (t == 0 && tags == 2) || rng.chance(30) ? tpid1 : tpid0);
      priority_code = 3'(rng.next());
      id = t == 0 ? vlan : 12'(rng.next());
      put16(b, {priority_code, 1'b0, id});
    end
    put16(b, frame_type);
    return b;
  endfunction

  // eCPRI common header, then eAxC, SEQ_ID and the E bit
  function automatic bytes_t ecpri_message(bit concatenated, int message_type, bit [15:0] eaxc, bit [7:0] seq,
                                           byte unsigned body[$]);
    bytes_t b;
    put8(b, 8'h10 | concatenated);
    put8(b, message_type);
    put16(b, body.size() + 4);
    put16(b, eaxc);
    put8(b, seq);
    put8(b, 8'h80);
    append(b, body);
    return b;
  endfunction

  function automatic bytes_t uplane_app(thdr_random rng);
    bytes_t b;
    put8(b, 8'h90);
    put_random(b, rng, 3);
    return b;
  endfunction

  function automatic bytes_t uplane_section(thdr_random rng, int section_id, int num_prb, int header_bytes,
                                            int bytes_per_prb);
    bytes_t b;
    int start_prb;
    start_prb = rng.range(0, 272);
    put8(b, section_id >> 4);
    put8(b, ((section_id & 15) << 4) | (rng.next() & 32'hC) | (start_prb >> 8));
    put8(b, start_prb);
    put8(b, num_prb);
    if (header_bytes == 6) begin
      put8(b, rng.next());
      put8(b, 0);
    end
    put_random(b, rng, num_prb * bytes_per_prb);
    return b;
  endfunction

  function automatic bytes_t cplane_app(thdr_random rng, int sections);
    bytes_t b;
    put8(b, 8'h90);
    put_random(b, rng, 3);
    put8(b, sections);
    put8(b, 1);
    put8(b, rng.next());
    put8(b, 0);
    return b;
  endfunction

  function automatic bytes_t cplane_section(thdr_random rng, int section_id, bit ef);
    bytes_t b;
    int start_prb;
    int beam;
    start_prb = rng.range(0, 272);
    beam = rng.range(0, 32767);
    put8(b, section_id >> 4);
    put8(b, ((section_id & 15) << 4) | (rng.next() & 32'hC) | (start_prb >> 8));
    put8(b, start_prb);
    put8(b, rng.range(1, 255));
    put8(b, rng.next());
    put8(b, rng.next());
    put8(b, {ef, 7'(beam >> 8)});
    put8(b, beam);
    return b;
  endfunction

  // section extension of words 4-byte words
  function automatic bytes_t cplane_extension(thdr_random rng, bit ef, int words);
    bytes_t b;
    put8(b, {ef, 7'(rng.range(1, 20))});
    put8(b, words);
    put_random(b, rng, 4 * words - 2);
    return b;
  endfunction

  function automatic bytes_t roe_header(int subtype, bit [7:0] flow, int length, bit [7:0] seq);
    bytes_t b;
    put8(b, subtype);
    put8(b, flow);
    put16(b, length);
    put16(b, 0);
    put8(b, 0);
    put8(b, seq);
    return b;
  endfunction

  function automatic void pad_to(ref byte unsigned b[$], input thdr_random rng, input int length);
    while (b.size() < length)
      b.push_back(8'(rng.next()));
  endfunction

  // eCPRI body (application header and sections) of a flow
  function automatic bytes_t message_body(thdr_random rng, flow_def f, int sections, int max_prb,
                                          int extension_percent);
    bytes_t b;
    case (f.plane)
      PLANE_U, PLANE_R: begin
        b = uplane_app(rng);
        for (int s = 0; s < sections; s++) begin
          int section_id;
          int prbs;
          section_id = rng.range(0, 4095);
          prbs = rng.range(0, max_prb);
          append(b, uplane_section(rng, section_id, prbs, f.header_bytes, f.bytes_per_prb));
        end
      end
      PLANE_C: begin
        b = cplane_app(rng, sections);
        for (int s = 0; s < sections; s++) begin
          int extensions;
          extensions = rng.chance(extension_percent) ? rng.range(1, 3) : 0;
          append(b, cplane_section(rng, rng.range(0, 4095), extensions > 0));
          for (int e = 0; e < extensions; e++)
            append(b, cplane_extension(rng, e < extensions - 1, rng.range(1, 3)));
        end
      end
      default: begin
        b = uplane_app(rng);
        for (int s = 0; s < sections; s++) begin
          int body_words;
          int extensions;
          int length;
          bytes_t header;
          // advance is roundup4(5 * n + 4)
          body_words = rng.range(1, 6);
          length = roundup4(5 * body_words + 4);
          extensions = rng.chance(extension_percent) ? rng.range(1, 2) : 0;
          put8(header, rng.next());
          put8(header, extensions > 0 ? 8'h01 : 8'h00);
          put8(header, body_words);
          put8(header, rng.range(0, 3));
          put_random(header, rng, length - 4);
          append(b, header);
          for (int e = 0; e < extensions; e++) begin
            int words;
            words = rng.range(0, 3);
            put8(b, {e < extensions - 1, 7'(rng.next())});
            put8(b, words);
            put_random(b, rng, 4 * words + 2);
          end
          put_random(b, rng, int'(header[3] & 8'h0F) * 49);
        end
      end
    endcase
    return b;
  endfunction

  // flows, programs and frames of the tests
  class thdr_generator;
    thdr_random rng;
    thdr_model model;
    flow_def flows[$];
    flow_def miss_flows[$];
    bit [31:0] hash_seed;
    bit [127:0] program_lines[int];

    // a frame of a flow drawn from list[low:high], with a drawn section count
    function bytes_t drawn_frame(flow_def list[$], int low, int high, int min_sections, int max_sections,
                                 int max_prb, int extension_percent, int tags = -1);
      flow_def f;
      int count;
      f = list[rng.range(low, high)];
      count = rng.range(min_sections, max_sections);
      return simple_frame(f, count, max_prb, extension_percent, tags);
    endfunction

    function new(thdr_random random, thdr_model reference_model);
      rng = random;
      model = reference_model;
      hash_seed = 0;
    endfunction

    function flow_def make_flow(string name, bit roe, int vlan, int flow, int program_index,
                                          int queue, int plane, int header_bytes, int bytes_per_prb);
      flow_def f;
      f = new();
      f.name = name;
      f.roe = roe;
      f.vlan = 12'(vlan);
      f.flow = 16'(flow);
      f.program_index = program_index;
      f.queue = 8'(queue);
      f.plane = plane;
      f.header_bytes = header_bytes;
      f.bytes_per_prb = bytes_per_prb;
      f.seq = 8'(rng.next());
      return f;
    endfunction

    function int index_of(flow_def f);
      return flow_index(f.roe, f.vlan, f.flow, hash_seed);
    endfunction

    function void define_programs();
      bit [127:0] line0;
      bit [127:0] line1;
      uplane_program(4, 28, 1, line0, line1);
      program_lines[PROG_DEFAULT] = line0;
      program_lines[PROG_DEFAULT + 1] = line1;
      uplane_program(4, 25, 1, line0, line1);
      program_lines[PROG_U8] = line0;
      program_lines[PROG_U8 + 1] = line1;
      uplane_program(4, 28, 1, line0, line1);
      line1[38:26] = field_select(1, 8, 12);
      program_lines[PROG_U9] = line0;
      program_lines[PROG_U9 + 1] = line1;
      uplane_program(4, 37, 1, line0, line1);
      program_lines[PROG_U12] = line0;
      program_lines[PROG_U12 + 1] = line1;
      uplane_program(6, 37, 1, line0, line1);
      program_lines[PROG_U12H] = line0;
      program_lines[PROG_U12H + 1] = line1;
      uplane_program(4, 43, 1, line0, line1);
      program_lines[PROG_U14] = line0;
      program_lines[PROG_U14 + 1] = line1;
      uplane_program(4, 48, 0, line0, line1);
      program_lines[PROG_U16] = line0;
      cplane_program(6, line0, line1);
      program_lines[PROG_C1] = line0;
      program_lines[PROG_C1 + 1] = line1;
      cplane_program(9, line0, line1);
      program_lines[PROG_C9] = line0;
      program_lines[PROG_C9 + 1] = line1;
      roe_program(line0, line1);
      program_lines[PROG_R] = line0;
      program_lines[PROG_R + 1] = line1;
      tlv_program(line0, line1);
      program_lines[PROG_TLV] = line0;
      program_lines[PROG_TLV + 1] = line1;
    endfunction

    function void define_flows();
      flows.delete();
      flows.push_back(make_flow("u8 untagged", 0, 0, 16'h0100, PROG_U8, 1, PLANE_U, 4, 25));
      flows.push_back(make_flow("u8 vlan 5", 0, 5, 16'h0101, PROG_U8, 2, PLANE_U, 4, 25));
      flows.push_back(make_flow("u8 vlan 100", 0, 100, 16'h0102, PROG_U8, 3, PLANE_U, 4, 25));
      flows.push_back(make_flow("u9", 0, 0, 16'h0200, PROG_U9, 4, PLANE_U, 4, 28));
      flows.push_back(make_flow("u12", 0, 5, 16'h0201, PROG_U12, 5, PLANE_U, 4, 37));
      flows.push_back(make_flow("u12 with udCompHdr", 0, 5, 16'h0202, PROG_U12H, 6, PLANE_U, 6, 37));
      flows.push_back(make_flow("u14", 0, 7, 16'h0203, PROG_U14, 7, PLANE_U, 4, 43));
      flows.push_back(make_flow("u16", 0, 7, 16'h0204, PROG_U16, 8, PLANE_U, 4, 48));
      flows.push_back(make_flow("c1 untagged", 0, 0, 16'h1100, PROG_C1, 9, PLANE_C, 8, 0));
      flows.push_back(make_flow("c1 vlan 5", 0, 5, 16'h1101, PROG_C1, 10, PLANE_C, 8, 0));
      flows.push_back(make_flow("c1 vlan 100", 0, 100, 16'h1102, PROG_C1, 11, PLANE_C, 8, 0));
      flows.push_back(make_flow("c9", 0, 9, 16'h1200, PROG_C9, 12, PLANE_C, 8, 0));
      flows.push_back(make_flow("tlv", 0, 11, 16'h2000, PROG_TLV, 13, PLANE_T, 0, 49));
      flows.push_back(make_flow("roe a", 1, 0, 16'h0011, PROG_R, 14, PLANE_R, 4, 25));
      flows.push_back(make_flow("roe b", 1, 0, 16'h0013, PROG_R, 15, PLANE_R, 4, 25));
      flows.push_back(make_flow("roe vlan 5", 1, 5, 16'h0033, PROG_R, 16, PLANE_R, 4, 25));
      miss_flows.delete();
      miss_flows.push_back(make_flow("miss u", 0, 0, 16'h7F00, PROG_DEFAULT, 0, PLANE_U, 4, 28));
      miss_flows.push_back(make_flow("miss u vlan 3", 0, 3, 16'h7F01, PROG_DEFAULT, 0, PLANE_U, 4, 28));
      miss_flows.push_back(make_flow("miss roe", 1, 0, 16'h0077, PROG_DEFAULT, 0, PLANE_R, 4, 28));
    endfunction

    function flow_def flow_named(string name);
      foreach (flows[i])
        if (flows[i].name == name)
          return flows[i];
      foreach (miss_flows[i])
        if (miss_flows[i].name == name)
          return miss_flows[i];
      $fatal(1, "no flow %s", name);
      return null;
    endfunction

    // a seed under which the installed flows and the miss keys take distinct entries
    function bit [31:0] pick_seed(bit [31:0] start);
      bit [31:0] candidate;
      candidate = start;
      for (int attempt = 0; attempt < 1000; attempt++) begin
        bit used[int];
        bit clash;
        clash = 0;
        used.delete();
        used[0] = 1;
        used[9'h1F0] = 1;
        foreach (flows[i]) begin
          int index;
          index = flow_index(flows[i].roe, flows[i].vlan, flows[i].flow, candidate);
          if (used.exists(index))
            clash = 1;
          used[index] = 1;
        end
        foreach (miss_flows[i]) begin
          int index;
          index = flow_index(miss_flows[i].roe, miss_flows[i].vlan, miss_flows[i].flow, candidate);
          if (used.exists(index))
            clash = 1;
          used[index] = 1;
        end
        if (!clash)
          return candidate;
        candidate = candidate * 32'd1103515245 + 32'd12345;
      end
      $fatal(1, "no seed without collisions");
      return 0;
    endfunction

    // the k-th flow table line that no flow uses
    function int free_index(int k);
      bit used[int];
      int line;
      foreach (flows[i])
        used[index_of(flows[i])] = 1;
      foreach (miss_flows[i])
        used[index_of(miss_flows[i])] = 1;
      used[0] = 1;
      used[9'h1F0] = 1;
      line = 300;
      for (int n = 0; n <= k; n++) begin
        line++;
        while (used.exists(line))
          line++;
      end
      return line;
    endfunction

    function bytes_t frame_of_body(flow_def f, byte unsigned body[$], int tags, int pad_length,
                                             bit concatenated = 0);
      bytes_t b;
      bytes_t message;
      if (f.plane == PLANE_R) begin
        b = ethernet(rng, tags, f.vlan, ETHERTYPE_RESET[31:16], TPID_RESET[15:0], TPID_RESET[31:16]);
        append(b, roe_header(0, f.flow[7:0], body.size(), f.seq));
        append(b, body);
      end else begin
        b = ethernet(rng, tags, f.vlan, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
        message = ecpri_message(concatenated, f.plane == PLANE_C ? 2 : 0, f.flow, f.seq, body);
        append(b, message);
      end
      f.seq = f.seq + 8'd1;
      pad_to(b, rng, pad_length);
      return b;
    endfunction

    // tag count that keeps the flow's vlan: untagged flows may carry a priority tag
    function int tags_for(flow_def f);
      if (f.vlan == 0)
        return rng.chance(70) ? 0 : rng.range(1, 2);
      return rng.range(1, 2);
    endfunction

    function bytes_t simple_frame(flow_def f, int sections, int max_prb, int extension_percent = 0,
                                            int tags = -1);
      bytes_t body;
      body = message_body(rng, f, sections, max_prb, extension_percent);
      return frame_of_body(f, body, tags < 0 ? tags_for(f) : tags, 60);
    endfunction

    // a frame of several concatenated messages of different flows
    function bytes_t concatenated_frame(int messages);
      bytes_t b;
      flow_def first;
      int tags;
      first = flows[rng.range(0, 11)];
      tags = first.vlan == 0 ? 0 : 1;
      b = ethernet(rng, tags, first.vlan, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
      for (int m = 0; m < messages; m++) begin
        flow_def f;
        bytes_t body;
        bytes_t message;
        int pad;
        bit unkeyed;
        f = m == 0 ? first : flows[rng.range(0, 11)];
        while (f.vlan != first.vlan)
          f = flows[rng.range(0, 11)];
        unkeyed = m > 0 && rng.chance(15);
        body = message_body(rng, f, rng.range(1, 3), 3, 30);
        if (unkeyed) begin
          bit [15:0] id;
          bit [7:0] number;
          id = 16'(rng.next());
          number = 8'(rng.next());
          message = ecpri_message(m < messages - 1, 5, id, number, body);
        end else begin
          message = ecpri_message(m < messages - 1, f.plane == PLANE_C ? 2 : 0, f.flow, f.seq, body);
          f.seq = f.seq + 8'd1;
        end
        append(b, message);
        pad = roundup4(message.size()) - message.size();
        put_random(b, rng, pad);
      end
      pad_to(b, rng, 60);
      return b;
    endfunction

    function bytes_t other_frame(int frame_type, int length);
      bytes_t b;
      int tags;
      bit [11:0] vlan;
      tags = rng.range(0, 1);
      vlan = 12'(rng.range(1, 4000));
      b = ethernet(rng, tags, vlan, frame_type, TPID_RESET[15:0], TPID_RESET[31:16]);
      pad_to(b, rng, length);
      return b;
    endfunction

    // corrupt a few header bytes; keep it only where the outcome is defined
    function bytes_t corrupted(bytes_t b);
      for (int attempt = 0; attempt < 20; attempt++) begin
        bytes_t c;
        string why;
        c = b;
        for (int n = rng.range(1, 3); n > 0; n--) begin
          int position;
          position = rng.range(12, c.size() < 80 ? c.size() - 1 : 79);
          c[position] = c[position] ^ 8'(1 << rng.range(0, 7));
        end
        if (rng.chance(30))
          c = c[0:rng.range(20, c.size() - 1)];
        if (c.size() >= 24 && model.frame_is_clear(c, 0, why))
          return c;
      end
      return b;
    endfunction

    function bit clear_frame(bytes_t b, bit macerr = 0);
      string why;
      return model.frame_is_clear(b, macerr, why);
    endfunction

    function bytes_t latency_frame(int which);
      bytes_t body;
      flow_def f;
      case (which)
        0: begin
          f = flow_named("u12");
          body = uplane_app(rng);
          append(body, uplane_section(rng, 1, 2, 4, 37));
          return frame_of_body(f, body, 2, 60);
        end
        1: begin
          f = flow_named("c1 vlan 5");
          body = cplane_app(rng, 12);
          for (int s = 0; s < 12; s++)
            append(body, cplane_section(rng, s, 0));
          return frame_of_body(f, body, 2, 60);
        end
        2: begin
          f = flow_named("c1 untagged");
          body = cplane_app(rng, 6);
          for (int s = 0; s < 6; s++) begin
            append(body, cplane_section(rng, s, 1));
            append(body, cplane_extension(rng, 1, 1));
            append(body, cplane_extension(rng, 1, 1));
            append(body, cplane_extension(rng, 0, 1));
          end
          return frame_of_body(f, body, 0, 60);
        end
        3: begin
          f = flow_named("c9");
          body = cplane_app(rng, 12);
          for (int s = 0; s < 12; s++)
            append(body, cplane_section(rng, s, 0));
          return frame_of_body(f, body, 1, 60);
        end
        default: begin
          f = flow_named("u9");
          body = uplane_app(rng);
          append(body, uplane_section(rng, 1, 1, 4, 28));
          return frame_of_body(f, body, 0, 60);
        end
      endcase
    endfunction

    function bytes_t oversize_frame(int length);
      bytes_t body;
      flow_def f;
      f = flow_named("u16");
      body = uplane_app(rng);
      while (body.size() + 30 < length - 26 - 1000)
        append(body, uplane_section(rng, 1, 20, 4, 48));
      append(body, uplane_section(rng, 2, (length - 26 - body.size() - 4) / 48 + 1, 4, 48));
      return frame_of_body(f, body, 1, length);
    endfunction

    function bytes_t triple_tag_frame();
      bytes_t b;
      b = ethernet(rng, 2, 12'd5, TPID_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
      put16(b, 16'h0123);
      put16(b, ETHERTYPE_RESET[15:0]);
      append(b, ecpri_message(0, 0, 16'h0101, 0, message_body(rng, flow_named("u8 vlan 5"), 1, 1, 0)));
      pad_to(b, rng, 60);
      return b;
    endfunction

    // the first message's eCPRI payload size or RoE length, which both sit
    // at bytes 16 and 17 of an untagged frame, set to a random value
    function bytes_t bad_length_frame();
      bytes_t b;
      int offset;
      b = drawn_frame(flows, 0, flows.size() - 1, 1, 3, 3, 20, 0);
      offset = 14;
      b[offset + 2] = 8'(rng.range(0, 1));
      b[offset + 3] = 8'(rng.next());
      return b;
    endfunction

    function bytes_t mixed_frame(output bit macerr, output string name);
      int kind;
      bytes_t b;
      macerr = 0;
      kind = rng.range(0, 99);
      if (kind < 45) begin
        name = "o-ran";
        b = drawn_frame(flows, 0, flows.size() - 1, 1, 4, 4, 30);
      end else if (kind < 53) begin
        name = "concatenated";
        b = concatenated_frame(rng.range(2, 4));
      end else if (kind < 58) begin
        name = "miss";
        b = drawn_frame(miss_flows, 0, miss_flows.size() - 1, 1, 3, 3, 0);
      end else if (kind < 62) begin
        name = "ptp";
        b = other_frame(16'h88F7, rng.range(60, 120));
      end else if (kind < 66) begin
        name = "lldp";
        b = other_frame(16'h88CC, rng.range(60, 300));
      end else if (kind < 68) begin
        name = "three tags";
        b = triple_tag_frame();
      end else if (kind < 74) begin
        name = "mac error";
        b = drawn_frame(flows, 0, flows.size() - 1, 1, 3, 3, 20);
        macerr = 1;
      end else if (kind < 76) begin
        name = "oversize";
        b = oversize_frame(rng.range(2049, 2200));
      end else if (kind < 86) begin
        name = "corrupted header";
        b = corrupted(drawn_frame(flows, 0, flows.size() - 1, 1, 3, 3, 30));
      end else if (kind < 92) begin
        name = "corrupted length";
        b = bad_length_frame();
      end else begin
        name = "roe";
        b = drawn_frame(flows, 13, 15, 1, 3, 4, 0);
      end
      return b;
    endfunction

    function bytes_t any_frame();
      return drawn_frame(flows, 0, 11, 1, 4, 3, 30);
    endfunction

    function bytes_t long_frame();
      bytes_t body;
      flow_def f;
      f = flow_named("c1 vlan 5");
      body = cplane_app(rng, 12);
      for (int s = 0; s < 12; s++)
        append(body, cplane_section(rng, s, 0));
      return frame_of_body(f, body, 1, 60);
    endfunction

    function bytes_t cplane_frame_with(flow_def f, int tags, int sections, int extensions_each,
                                                 int extension_words);
      bytes_t body;
      body = cplane_app(rng, sections);
      for (int s = 0; s < sections; s++) begin
        append(body, cplane_section(rng, s, extensions_each > 0));
        for (int e = 0; e < extensions_each; e++)
          append(body, cplane_extension(rng, e < extensions_each - 1, extension_words));
      end
      return frame_of_body(f, body, tags, 60);
    endfunction

    function bytes_t uplane_frame_with(flow_def f, int tags, int prbs[$]);
      bytes_t body;
      body = uplane_app(rng);
      foreach (prbs[i])
        append(body, uplane_section(rng, i, prbs[i], f.header_bytes, f.bytes_per_prb));
      return frame_of_body(f, body, tags, 60);
    endfunction

    function bit [127:0] random_line();
      bit [127:0] line;
      for (int w = 0; w < 4; w++)
        line[32 * w +: 32] = rng.next();
      return line;
    endfunction
  endclass

endpackage
