// FlexO member streams as the testbenches send and expect them
package flexo_stream_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int FRAME_BEATS = 5440;
  localparam int POSITIONS = 1392640;
  localparam int HALF_POSITIONS = 696320;
  localparam logic [31:0] MARKER = 32'h9A4F_C100;
  localparam real LANE_PERIOD_NS = 1000.0 / 873.5;
  localparam real BEATS_PER_NS = 0.8735;

  // Error injection kinds
  localparam int ERROR_PAYLOAD = 0;
  localparam int ERROR_MARKER = 1;
  localparam int ERROR_CRC = 2;
  localparam int ERROR_MFAS = 3;
  localparam int ERROR_MARKER_COPY = 4;

  // An MFAS error flips the top MFAS bit and keeps the header CRC good, since the CRC is linear
  localparam logic [31:0] MFAS_FLIP = 32'h8000_0000;

  typedef struct {
    int member;
    int first;
    int length;
    int lanes;
    int kind;
  } error_event_t;

  // Every lane source and checker reads this list, so a stream and its expectation always agree.
  // Only payload errors and marker copies reach beats 2 and on, so those beats skip the list while
  // it has none of them.
  error_event_t error_events[$];
  int           payload_events = 0;

  // Positions stay within a few multiframes of the range, so subtraction beats a division here
  function automatic int wrap(longint value);
    longint result;
    result = value;
    while (result >= POSITIONS) begin
      result -= POSITIONS;
    end
    while (result < 0) begin
      result += POSITIONS;
    end
    return int'(result);
  endfunction

  function automatic int beat_of(int position);
    return int'(unsigned'(position) % FRAME_BEATS);
  endfunction

  function automatic int mfas_of(int position);
    return int'(unsigned'(position) / FRAME_BEATS);
  endfunction

  // (a - b) mod 1,392,640 read as negative above 696,320
  function automatic int distance(int a, int b);
    int result;
    result = wrap(longint'(a) - longint'(b));
    if (result > HALF_POSITIONS) begin
      result -= POSITIONS;
    end
    return result;
  endfunction

  // Line code of 25 bits in 32
  //
  // Seven bit pairs carry a bit and its complement and the other 18 bits are sent as they are.
  // No run of six zeros can then form, in a word or across two, and the marker holds one, so a
  // payload word never looks like a marker at any bit offset.
  function automatic logic [31:0] encode(logic [24:0] info);
    logic [31:0] word;
    int source;
    source = 0;
    for (int group = 0; group < 7; group++) begin
      int top;
      top = 31 - 5 * group;
      word[top] = info[source];
      word[top - 1] = ~info[source];
      source++;
      for (int bit_index = top - 2; bit_index > top - 5 && bit_index >= 0; bit_index--) begin
        word[bit_index] = info[source];
        source++;
      end
    end
    return word;
  endfunction

  function automatic bit decode(logic [31:0] word, output logic [24:0] info);
    int source;
    bit good;
    good = 1'b1;
    source = 0;
    info = '0;
    for (int group = 0; group < 7; group++) begin
      int top;
      top = 31 - 5 * group;
      info[source] = word[top];
      if (word[top - 1] == word[top]) begin
        good = 1'b0;
      end
      source++;
      for (int bit_index = top - 2; bit_index > top - 5 && bit_index >= 0; bit_index--) begin
        info[source] = word[bit_index];
        source++;
      end
    end
    return good;
  endfunction

  function automatic logic [31:0] payload_word(int member, int position, int lane);
    logic [24:0] info;
    info = {member[1:0], lane[1:0], position[20:0]};
    return encode(info);
  endfunction

  // Payload fields back from a word, or 0 when it carries no payload code
  function automatic bit payload_fields(logic [31:0] word, output int member, output int position,
                                        output int lane);
    logic [24:0] info;
    bit good;
    good = decode(word, info);
    member = int'(info[24:23]);
    lane = int'(info[22:21]);
    position = int'(info[20:0]);
    return good && position < POSITIONS;
  endfunction

  function automatic logic [15:0] crc16(logic [111:0] covered);
    logic [15:0] crc;
    crc = '0;
    for (int bit_index = 111; bit_index >= 0; bit_index--) begin
      logic feedback;
      feedback = covered[bit_index] ^ crc[15];
      crc = {crc[14:0], 1'b0};
      if (feedback) begin
        crc ^= 16'h1021;
      end
    end
    return crc;
  endfunction

  // Overhead fields of each member and frame
  function automatic logic [7:0] header_stat(int member, int mfas);
    return 8'h80 | 8'((mfas + 5 * member) & 8'h3F);
  endfunction

  function automatic logic [7:0] header_iid(int member);
    return 8'h51 + 8'(member * 8'h11);
  endfunction

  function automatic logic [7:0] header_map(int mfas);
    return 8'h80 | 8'(mfas & 8'h7F);
  endfunction

  function automatic logic [19:0] header_gid(int member, int mfas);
    return {4'hA, 4'(member), 3'b101, 8'(mfas), 1'b1};
  endfunction

  function automatic logic [7:0] header_avail(int member, int mfas);
    return 8'h80 | 8'((mfas ^ (17 * member)) & 8'h7F);
  endfunction

  function automatic logic [127:0] clean_beat(int member, int position);
    int mfas;
    int beat;
    logic [31:0] words [4];
    mfas = mfas_of(position);
    beat = beat_of(position);
    if (beat == 0) begin
      for (int lane = 0; lane < 4; lane++) begin
        words[lane] = MARKER | 32'(lane);
      end
    end else if (beat == 1) begin
      words[0] = {8'(mfas), header_stat(member, mfas), header_iid(member), header_map(mfas)};
      words[1] = {header_gid(member, mfas), 4'b0, header_avail(member, mfas)};
      words[2] = payload_word(member, position, 2);
      words[3] = {16'b0, crc16({words[0], words[1], words[2], 16'b0})};
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        words[lane] = payload_word(member, position, lane);
      end
    end
    return {words[3], words[2], words[1], words[0]};
  endfunction

  function automatic logic [31:0] error_mask(int member, int position, int lane);
    logic [31:0] mask;
    int beat;
    mask = '0;
    beat = beat_of(position);
    if (beat >= 2 && payload_events == 0) begin
      return mask;
    end
    foreach (error_events[index]) begin
      if (error_events[index].member == member && error_events[index].lanes[lane] &&
          wrap(longint'(position) - error_events[index].first) < error_events[index].length) begin
        case (error_events[index].kind)
          ERROR_PAYLOAD: if (beat >= 2) mask |= 32'hC000_0000;
          ERROR_MARKER_COPY: if (beat >= 2) mask |= payload_word(member, position, lane) ^ (MARKER | 32'(lane));
          ERROR_MARKER: if (beat == 0) mask |= 32'hFFFF_0000;
          ERROR_CRC: if (beat == 1 && lane == 3) mask |= 32'h0000_0001;
          ERROR_MFAS: begin
            if (beat == 1 && lane == 0) begin
              mask |= MFAS_FLIP;
            end else if (beat == 1 && lane == 3) begin
              mask |= {16'b0, crc16({MFAS_FLIP, 80'b0})};
            end
          end
          default: ;
        endcase
      end
    end
    return mask;
  endfunction

  // One lane word of a member as sent
  function automatic logic [31:0] lane_word(int member, int position, int lane);
    int beat;
    logic [31:0] word;
    beat = beat_of(position);
    if (beat == 0) begin
      word = MARKER | 32'(lane);
    end else if (beat == 1) begin
      word = clean_beat(member, position)[32 * lane +: 32];
    end else begin
      word = payload_word(member, position, lane);
    end
    if (error_events.size() != 0) begin
      word ^= error_mask(member, position, lane);
    end
    return word;
  endfunction

  // Beat of a member as sent, logical lane l in bits [32*l+31:32*l]
  function automatic logic [127:0] member_beat(int member, int position);
    logic [127:0] beat;
    beat = clean_beat(member, position);
    if (error_events.size() != 0) begin
      for (int lane = 0; lane < 4; lane++) begin
        beat[32 * lane +: 32] ^= error_mask(member, position, lane);
      end
    end
    return beat;
  endfunction

  // A header whose CRC fails on the line
  function automatic bit header_crc_fails(int member, int position);
    foreach (error_events[index]) begin
      if (error_events[index].member == member && error_events[index].kind == ERROR_CRC &&
          error_events[index].lanes[3] && beat_of(position) == 1 &&
          wrap(longint'(position) - error_events[index].first) < error_events[index].length) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A beat that a line fault reached, as opposed to a header CRC error that passes on as data
  function automatic bit beat_has_fault(int member, int position);
    int beat;
    beat = beat_of(position);
    if (beat < 2 || payload_events == 0) begin
      return 1'b0;
    end
    foreach (error_events[index]) begin
      if (error_events[index].member == member && error_events[index].kind == ERROR_PAYLOAD &&
          wrap(longint'(position) - error_events[index].first) < error_events[index].length) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // MFAS that the header of a frame carries on the line
  function automatic int sent_mfas(int member, int mfas);
    int sent;
    sent = mfas;
    foreach (error_events[index]) begin
      if (error_events[index].member == member && error_events[index].kind == ERROR_MFAS &&
          wrap(longint'(mfas * FRAME_BEATS + 1) - error_events[index].first) < error_events[index].length) begin
        sent = mfas ^ 128;
      end
    end
    return sent;
  endfunction

  // Frame whose header carries a given MFAS, of the two candidates the one nearer a reference position
  function automatic int frame_of_header(int member, int header_mfas, int near);
    int other;
    int here;
    int there;
    other = header_mfas ^ 128;
    if (sent_mfas(member, other) != header_mfas) begin
      return header_mfas;
    end
    if (sent_mfas(member, header_mfas) != header_mfas) begin
      return other;
    end
    here = distance(near, header_mfas * FRAME_BEATS);
    there = distance(near, other * FRAME_BEATS);
    return (there < 0 ? -there : there) < (here < 0 ? -here : here) ? other : header_mfas;
  endfunction

  function automatic void add_error(int member, int first, int length, int lanes, int kind);
    error_event_t event_entry;
    event_entry.member = member;
    event_entry.first = wrap(first);
    event_entry.length = length;
    event_entry.lanes = lanes;
    event_entry.kind = kind;
    error_events.push_back(event_entry);
    if (kind == ERROR_PAYLOAD || kind == ERROR_MARKER_COPY) begin
      payload_events++;
    end
  endfunction

  // Bench random numbers, so that a run repeats whatever seeds the simulator's own generator
  int unsigned random_state = 32'h1234_5678;

  function automatic void seed_random(int seed);
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ 32'h5bd1_e995;
    if (random_state == 0) begin
      random_state = 1;
    end
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

endpackage
