`timescale 1ns / 1ps

package pae_tb_pkg;

  typedef byte unsigned bytes_t[$];

  // outcome codes
  localparam int PASS = 0;
  localparam int NOT_PTP = 1;
  localparam int MALFORMED = 2;
  localparam int NO_AUTH = 3;
  localparam int NO_SEQ = 4;
  localparam int BAD_TLV = 5;
  localparam int UNKNOWN_SA = 6;
  localparam int UNKNOWN_KEY = 7;
  localparam int ICV_FAIL = 8;
  localparam int REPLAY = 9;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_CMD = 12'h008;
  localparam logic [11:0] REG_DATA0_LO = 12'h010;
  localparam logic [11:0] REG_DATA0_HI = 12'h014;
  localparam logic [11:0] REG_DATA1_LO = 12'h018;
  localparam logic [11:0] REG_DATA1_HI = 12'h01C;
  localparam logic [11:0] REG_RDATA_LO = 12'h020;
  localparam logic [11:0] REG_RDATA_HI = 12'h024;
  localparam logic [11:0] REG_SWITCH_NSEC = 12'h030;
  localparam logic [11:0] REG_SWITCH_SEC_LO = 12'h034;
  localparam logic [11:0] REG_SWITCH_SEC_HI = 12'h038;
  localparam logic [11:0] REG_KEY0 = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h5041_4501;

  // commands
  localparam int OP_KEY_WRITE = 1;
  localparam int OP_SA_WRITE = 2;
  localparam int OP_SA_RESET = 3;
  localparam int OP_READ_SA = 4;
  localparam int OP_READ_SEQ = 5;
  localparam int OP_READ_STAT = 6;
  localparam int OP_START = 7;
  localparam int OP_STOP = 8;
  localparam int OP_BIST = 9;
  localparam int OP_ARM = 10;
  localparam int OP_DISARM = 11;

  // status bits
  localparam int ST_CORE_RESET = 0;
  localparam int ST_CMD_BUSY = 1;
  localparam int ST_CMD_ERROR = 2;
  localparam int ST_KEY_PHASE = 3;
  localparam int ST_TX_OLD = 4;
  localparam int ST_ARMED = 5;
  localparam int ST_RUNNING = 6;

  function automatic string code_name(int code);
    /* verilator no_inline_task */
    case (code)
      PASS: return "PASS";
      NOT_PTP: return "NOT_PTP";
      MALFORMED: return "MALFORMED";
      NO_AUTH: return "NO_AUTH";
      NO_SEQ: return "NO_SEQ";
      BAD_TLV: return "BAD_TLV";
      UNKNOWN_SA: return "UNKNOWN_SA";
      UNKNOWN_KEY: return "UNKNOWN_KEY";
      ICV_FAIL: return "ICV_FAIL";
      REPLAY: return "REPLAY";
      default: return $sformatf("code%0d", code);
    endcase
  endfunction

  // sha-256
  localparam logic [31:0] ROUND_K [64] = '{
    32'h428a2f98, 32'h71374491, 32'hb5c0fbcf, 32'he9b5dba5, 32'h3956c25b, 32'h59f111f1, 32'h923f82a4, 32'hab1c5ed5,
    32'hd807aa98, 32'h12835b01, 32'h243185be, 32'h550c7dc3, 32'h72be5d74, 32'h80deb1fe, 32'h9bdc06a7, 32'hc19bf174,
    32'he49b69c1, 32'hefbe4786, 32'h0fc19dc6, 32'h240ca1cc, 32'h2de92c6f, 32'h4a7484aa, 32'h5cb0a9dc, 32'h76f988da,
    32'h983e5152, 32'ha831c66d, 32'hb00327c8, 32'hbf597fc7, 32'hc6e00bf3, 32'hd5a79147, 32'h06ca6351, 32'h14292967,
    32'h27b70a85, 32'h2e1b2138, 32'h4d2c6dfc, 32'h53380d13, 32'h650a7354, 32'h766a0abb, 32'h81c2c92e, 32'h92722c85,
    32'ha2bfe8a1, 32'ha81a664b, 32'hc24b8b70, 32'hc76c51a3, 32'hd192e819, 32'hd6990624, 32'hf40e3585, 32'h106aa070,
    32'h19a4c116, 32'h1e376c08, 32'h2748774c, 32'h34b0bcb5, 32'h391c0cb3, 32'h4ed8aa4a, 32'h5b9cca4f, 32'h682e6ff3,
    32'h748f82ee, 32'h78a5636f, 32'h84c87814, 32'h8cc70208, 32'h90befffa, 32'ha4506ceb, 32'hbef9a3f7, 32'hc67178f2};

  localparam logic [255:0] SHA_INIT = {
    32'h6a09e667, 32'hbb67ae85, 32'h3c6ef372, 32'ha54ff53a,
    32'h510e527f, 32'h9b05688c, 32'h1f83d9ab, 32'h5be0cd19};

  function automatic logic [31:0] rotr(logic [31:0] x, int n);
    return (x >> n) | (x << (32 - n));
  endfunction

  function automatic logic [255:0] sha256_compress(logic [255:0] state, logic [511:0] block);
    /* verilator no_inline_task */
    logic [31:0] w [64];
    logic [31:0] a, b, c, d, e, f, g, h, t1, t2, s0, s1;
    for (int i = 0; i < 16; i++) w[i] = block[511 - 32 * i -: 32];
    for (int i = 16; i < 64; i++) begin
      s0 = rotr(w[i-15], 7) ^ rotr(w[i-15], 18) ^ (w[i-15] >> 3);
      s1 = rotr(w[i-2], 17) ^ rotr(w[i-2], 19) ^ (w[i-2] >> 10);
      w[i] = w[i-16] + s0 + w[i-7] + s1;
    end
    {a, b, c, d, e, f, g, h} = state;
    for (int i = 0; i < 64; i++) begin
      t1 = h + (rotr(e, 6) ^ rotr(e, 11) ^ rotr(e, 25)) + ((e & f) ^ (~e & g)) + ROUND_K[i] + w[i];
      t2 = (rotr(a, 2) ^ rotr(a, 13) ^ rotr(a, 22)) + ((a & b) ^ (a & c) ^ (b & c));
      h = g;
      g = f;
      f = e;
      e = d + t1;
      d = c;
      c = b;
      b = a;
      a = t1 + t2;
    end
    return {state[255:224] + a, state[223:192] + b, state[191:160] + c, state[159:128] + d,
            state[127:96] + e, state[95:64] + f, state[63:32] + g, state[31:0] + h};
  endfunction

  function automatic logic [255:0] sha256(bytes_t data);
    /* verilator no_inline_task */
    bytes_t padded;
    logic [255:0] state;
    logic [511:0] block;
    longint unsigned bits;
    padded = data;
    bits = 64'(data.size()) * 8;
    padded.push_back(8'h80);
    while (padded.size() % 64 != 56) padded.push_back(8'h00);
    for (int i = 7; i >= 0; i--) padded.push_back(8'(bits >> (8 * i)));
    state = SHA_INIT;
    for (int offset = 0; offset < padded.size(); offset += 64) begin
      for (int i = 0; i < 64; i++) block[511 - 8 * i -: 8] = padded[offset + i];
      state = sha256_compress(state, block);
    end
    return state;
  endfunction

  // key is the 64-byte block as written to KEY0..KEY15
  function automatic logic [255:0] hmac_sha256(logic [511:0] key, bytes_t message);
    /* verilator no_inline_task */
    bytes_t inner_data;
    bytes_t outer_data;
    logic [255:0] inner;
    for (int i = 0; i < 64; i++) inner_data.push_back(key[511 - 8 * i -: 8] ^ 8'h36);
    foreach (message[i]) inner_data.push_back(message[i]);
    inner = sha256(inner_data);
    for (int i = 0; i < 64; i++) outer_data.push_back(key[511 - 8 * i -: 8] ^ 8'h5c);
    for (int i = 0; i < 32; i++) outer_data.push_back(inner[255 - 8 * i -: 8]);
    return sha256(outer_data);
  endfunction

  // frame parse
  typedef struct {
    int code;
    int ptp;
    int length;
    int tlv;
    int l3;
    int udp;
    bit ipv4;
    bit ipv6;
    int spp;
    logic [31:0] key_id;
    logic [31:0] sequence_number;
  } parse_t;

  function automatic int get16(bytes_t b, int offset);
    return (int'(b[offset]) << 8) | int'(b[offset + 1]);
  endfunction

  function automatic logic [31:0] get32(bytes_t b, int offset);
    return {b[offset], b[offset + 1], b[offset + 2], b[offset + 3]};
  endfunction

  function automatic void put16(ref bytes_t b, input int offset, input int value);
    b[offset] = 8'(value >> 8);
    b[offset + 1] = 8'(value);
  endfunction

  function automatic void put32(ref bytes_t b, input int offset, input logic [31:0] value);
    for (int i = 0; i < 4; i++) b[offset + i] = value[31 - 8 * i -: 8];
  endfunction

  // outcome from the frame alone; code -1 means the association decides
  function automatic parse_t parse_frame(bytes_t b);
    /* verilator no_inline_task */
    parse_t p;
    int length;
    int pos;
    int ethertype;
    int ihl;
    int port;
    int tlv_type;
    int flags;
    p.code = NOT_PTP;
    p.ptp = -1;
    p.length = 0;
    p.tlv = -1;
    p.l3 = -1;
    p.udp = -1;
    p.ipv4 = 0;
    p.ipv6 = 0;
    p.spp = 0;
    p.key_id = 0;
    p.sequence_number = 0;
    length = b.size();
    if (length < 14) return p;
    ethertype = get16(b, 12);
    pos = 14;
    for (int tags = 0; tags < 2; tags++) begin
      if (ethertype != 16'h8100 && ethertype != 16'h88A8) break;
      if (length < pos + 4) return p;
      ethertype = get16(b, pos + 2);
      pos += 4;
    end

    // layer 3 and UDP
    if (ethertype == 16'h88F7) begin
      p.ptp = pos;
    end else if (ethertype == 16'h0800) begin
      if (length < pos + 20) return p;
      if (b[pos][7:4] != 4) return p;
      ihl = b[pos][3:0];
      if (ihl < 5) return p;
      if (length < pos + 4 * ihl + 8) return p;
      if (b[pos + 9] != 17) return p;
      flags = get16(b, pos + 6);
      if ((flags & 16'h3FFF) != 0) return p;
      p.ipv4 = 1;
      p.l3 = pos;
      p.udp = pos + 4 * ihl;
    end else if (ethertype == 16'h86DD) begin
      if (length < pos + 48) return p;
      if (b[pos + 6] != 17) return p;
      p.ipv6 = 1;
      p.l3 = pos;
      p.udp = pos + 40;
    end else begin
      return p;
    end
    if (p.udp >= 0) begin
      port = get16(b, p.udp + 2);
      if (port != 319 && port != 320) return p;
      p.ptp = p.udp + 8;
    end
    if (length < p.ptp + 34) return p;

    // PTP header and TLV
    if (b[p.ptp + 1][3:0] != 2) begin
      p.code = MALFORMED;
      return p;
    end
    p.length = get16(b, p.ptp + 2);
    if (p.length > length - p.ptp) begin
      p.code = MALFORMED;
      return p;
    end
    if (p.length < 64) begin
      p.code = NO_AUTH;
      return p;
    end
    p.tlv = p.ptp + p.length - 30;
    tlv_type = get16(b, p.tlv);
    if (tlv_type != 16'h8009) begin
      if (get16(b, p.tlv + 4) == 16'h8009 && get16(b, p.tlv + 6) == 22 && b[p.tlv + 9][1] == 0)
        p.code = NO_SEQ;
      else
        p.code = NO_AUTH;
      return p;
    end
    if (get16(b, p.tlv + 2) != 26 || b[p.tlv + 5][0] || b[p.tlv + 5][2] || !b[p.tlv + 5][1]) begin
      p.code = BAD_TLV;
      return p;
    end
    p.spp = b[p.tlv + 4];
    p.key_id = get32(b, p.tlv + 6);
    p.sequence_number = get32(b, p.tlv + 10);
    if (p.spp >= 128) begin
      p.code = UNKNOWN_SA;
      return p;
    end
    p.code = -1;
    return p;
  endfunction

  // HMAC over the message up to the ICV, correctionField as zero
  function automatic bytes_t hashed_bytes(bytes_t b, int ptp, int length);
    /* verilator no_inline_task */
    bytes_t hashed;
    for (int i = 0; i < length - 16; i++) hashed.push_back((i >= 8 && i < 16) ? 8'h00 : b[ptp + i]);
    return hashed;
  endfunction

  function automatic logic [127:0] icv_of(bytes_t b, int ptp, int length, logic [511:0] key);
    /* verilator no_inline_task */
    logic [255:0] mac;
    mac = hmac_sha256(key, hashed_bytes(b, ptp, length));
    return mac[255:128];
  endfunction

  // the same from the two midstates of a key slot, for slots that hold no derived key
  function automatic logic [127:0] icv_midstates(bytes_t b, int ptp, int length, logic [255:0] inner_mid,
                                                 logic [255:0] outer_mid);
    /* verilator no_inline_task */
    bytes_t padded;
    logic [255:0] state;
    logic [511:0] block;
    longint unsigned bits;
    padded = hashed_bytes(b, ptp, length);
    bits = 64'(64 + padded.size()) * 8;
    padded.push_back(8'h80);
    while (padded.size() % 64 != 56) padded.push_back(8'h00);
    for (int i = 7; i >= 0; i--) padded.push_back(8'(bits >> (8 * i)));
    state = inner_mid;
    for (int offset = 0; offset < padded.size(); offset += 64) begin
      for (int i = 0; i < 64; i++) block[511 - 8 * i -: 8] = padded[offset + i];
      state = sha256_compress(state, block);
    end
    state = sha256_compress(outer_mid, {state, 8'h80, 184'h0, 64'd768});
    return state[255:128];
  endfunction

  function automatic logic [127:0] icv_field(bytes_t b, int tlv);
    logic [127:0] value;
    for (int i = 0; i < 16; i++) value[127 - 8 * i -: 8] = b[tlv + 14 + i];
    return value;
  endfunction

  function automatic void put_icv(ref bytes_t b, input int tlv, input logic [127:0] icv);
    for (int i = 0; i < 16; i++) b[tlv + 14 + i] = icv[127 - 8 * i -: 8];
  endfunction

  // one's complement sum of 16-bit words
  function automatic logic [31:0] sum_words(bytes_t b, int from, int count, logic [31:0] sum);
    /* verilator no_inline_task */
    for (int i = 0; i < count; i += 2) begin
      if (i + 1 < count) sum += {b[from + i], b[from + i + 1]};
      else sum += {b[from + i], 8'h00};
    end
    return sum;
  endfunction

  function automatic logic [15:0] fold(logic [31:0] sum);
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    return sum[15:0];
  endfunction

  // full UDP checksum over the pseudo-header and UDP length, 0 sent as 0xFFFF
  function automatic logic [15:0] udp_checksum(bytes_t b, int l3, int udp, bit ipv6);
    /* verilator no_inline_task */
    logic [31:0] sum;
    logic [15:0] result;
    int udp_length;
    bytes_t segment;
    udp_length = get16(b, udp + 4);
    sum = 0;
    if (ipv6) sum = sum_words(b, l3 + 8, 32, sum);
    else sum = sum_words(b, l3 + 12, 8, sum);
    sum += 17;
    sum += udp_length;
    for (int i = 0; i < udp_length; i++) segment.push_back((i == 6 || i == 7) ? 8'h00 : b[udp + i]);
    sum = sum_words(segment, 0, udp_length, sum);
    result = ~fold(sum);
    if (result == 16'h0000) result = 16'hFFFF;
    return result;
  endfunction

  function automatic logic [15:0] ipv4_header_checksum(bytes_t b, int l3);
    /* verilator no_inline_task */
    logic [31:0] sum;
    int ihl;
    ihl = b[l3][3:0];
    sum = sum_words(b, l3, 10, 0);
    sum = sum_words(b, l3 + 12, 4 * ihl - 12, sum);
    return ~fold(sum);
  endfunction

  // transmit frame as the engine leaves it with PASS
  function automatic bytes_t tag_frame_midstates(bytes_t b, parse_t p, logic [15:0] key_id,
                                                 logic [31:0] sequence_number, logic [255:0] inner_mid,
                                                 logic [255:0] outer_mid);
    /* verilator no_inline_task */
    bytes_t out;
    out = b;
    put32(out, p.tlv + 6, {16'h0000, key_id});
    put32(out, p.tlv + 10, sequence_number);
    put_icv(out, p.tlv, icv_midstates(out, p.ptp, p.length, inner_mid, outer_mid));
    if (p.udp >= 0 && !(p.ipv4 && get16(b, p.udp + 6) == 0))
      put16(out, p.udp + 6, udp_checksum(out, p.l3, p.udp, p.ipv6));
    return out;
  endfunction

  function automatic bytes_t tag_frame(bytes_t b, parse_t p, logic [15:0] key_id, logic [31:0] sequence_number,
                                       logic [511:0] key);
    /* verilator no_inline_task */
    return tag_frame_midstates(b, p, key_id, sequence_number, sha256_compress(SHA_INIT, key ^ {64{8'h36}}),
                               sha256_compress(SHA_INIT, key ^ {64{8'h5C}}));
  endfunction

  // receive sequence_number judgement; returns 1 and updates the word when accepted
  function automatic bit replay_accept(ref logic [63:0] state, input logic [31:0] number);
    /* verilator no_inline_task */
    logic [31:0] highest;
    logic [31:0] distance;
    logic [31:0] age;
    logic [30:0] window;
    highest = state[31:0];
    window = state[62:32];
    if (!state[63]) begin
      state = {1'b1, 31'd0, number};
      return 1;
    end
    distance = number - highest;
    if (distance == 0) return 0;
    if (distance < 32'h8000_0000) begin
      if (distance >= 32) window = 0;
      else window = (window << distance) | (31'd1 << (distance - 1));
      state = {1'b1, window, number};
      return 1;
    end
    age = highest - number;
    if (age > 31) return 0;
    if (window[age - 1]) return 0;
    window[age - 1] = 1'b1;
    state = {1'b1, window, highest};
    return 1;
  endfunction

  // frame building
  function automatic bytes_t ptp_message(int message_type, int body_length, int spp, logic [31:0] key_id,
                                         logic [31:0] sequence_number, int unsigned seed, int spi = 8'h02,
                                         int tlv_length = 26, int version = 2);
    /* verilator no_inline_task */
    bytes_t m;
    int unsigned state;
    int length;
    state = seed * 32'd2654435761 + 32'd12345;
    length = 34 + body_length + 30;
    m.push_back(8'(message_type & 15));
    m.push_back(8'h10 | 8'(version & 15));
    m.push_back(8'(length >> 8));
    m.push_back(8'(length));
    for (int i = 4; i < 34 + body_length; i++) begin
      state = state * 32'd1103515245 + 32'd12345;
      m.push_back(state[23:16]);
    end
    m[4] = 8'd0;
    m[5] = 8'd0;
    m.push_back(8'h80);
    m.push_back(8'h09);
    m.push_back(8'(tlv_length >> 8));
    m.push_back(8'(tlv_length));
    m.push_back(8'(spp));
    m.push_back(8'(spi));
    for (int i = 0; i < 4; i++) m.push_back(key_id[31 - 8 * i -: 8]);
    for (int i = 0; i < 4; i++) m.push_back(sequence_number[31 - 8 * i -: 8]);
    for (int i = 0; i < 16; i++) begin
      state = state * 32'd1103515245 + 32'd12345;
      m.push_back(state[23:16]);
    end
    return m;
  endfunction

  function automatic bytes_t ethernet_header(int vlans, int ethertype, int unsigned seed);
    /* verilator no_inline_task */
    bytes_t f;
    f = '{8'h01, 8'h1B, 8'h19, 8'h00, 8'h00, 8'h00};
    f.push_back(8'h02);
    for (int i = 0; i < 5; i++) f.push_back(8'(seed >> (i * 3)));
    for (int i = 0; i < vlans; i++) begin
      f.push_back(i == 0 && vlans == 2 ? 8'h88 : 8'h81);
      f.push_back(i == 0 && vlans == 2 ? 8'hA8 : 8'h00);
      f.push_back(8'h00);
      f.push_back(8'(10 + i));
    end
    f.push_back(8'(ethertype >> 8));
    f.push_back(8'(ethertype));
    return f;
  endfunction

  function automatic bytes_t l2_frame(bytes_t message, int vlans = 0, int padding = 0, int unsigned seed = 7);
    /* verilator no_inline_task */
    bytes_t f;
    f = ethernet_header(vlans, 16'h88F7, seed);
    foreach (message[i]) f.push_back(message[i]);
    for (int i = 0; i < padding; i++) f.push_back(8'h00);
    return f;
  endfunction

  // IPv4 and UDP with a correct checksum (or zero when zero_checksum)
  function automatic bytes_t ipv4_frame(bytes_t message, int ihl = 5, int port = 319, bit zero_checksum = 0,
                                        int vlans = 0, int padding = 0, int unsigned seed = 7);
    /* verilator no_inline_task */
    bytes_t f;
    int l3;
    int udp;
    int total;
    f = ethernet_header(vlans, 16'h0800, seed);
    l3 = f.size();
    total = 4 * ihl + 8 + message.size();
    f.push_back(8'h40 | 8'(ihl));
    f.push_back(8'h00);
    f.push_back(8'(total >> 8));
    f.push_back(8'(total));
    f.push_back(8'(seed >> 4));
    f.push_back(8'(seed));
    f.push_back(8'h00);
    f.push_back(8'h00);
    f.push_back(8'd64);
    f.push_back(8'd17);
    f.push_back(8'h00);
    f.push_back(8'h00);
    f.push_back(8'd192);
    f.push_back(8'd168);
    f.push_back(8'(seed >> 8));
    f.push_back(8'(seed | 1));
    f.push_back(8'd224);
    f.push_back(8'd0);
    f.push_back(8'd1);
    f.push_back(8'd129);
    for (int i = 20; i < 4 * ihl; i++) f.push_back(8'h01);
    udp = f.size();
    f.push_back(8'h01);
    f.push_back(8'h3F);
    f.push_back(8'(port >> 8));
    f.push_back(8'(port));
    f.push_back(8'((8 + message.size()) >> 8));
    f.push_back(8'(8 + message.size()));
    f.push_back(8'h00);
    f.push_back(8'h00);
    foreach (message[i]) f.push_back(message[i]);
    for (int i = 0; i < padding; i++) f.push_back(8'h00);
    put16(f, l3 + 10, ipv4_header_checksum(f, l3));
    if (!zero_checksum) put16(f, udp + 6, udp_checksum(f, l3, udp, 0));
    return f;
  endfunction

  function automatic bytes_t ipv6_frame(bytes_t message, int port = 320, int vlans = 0, int padding = 0,
                                        int unsigned seed = 7);
    /* verilator no_inline_task */
    bytes_t f;
    int l3;
    int udp;
    f = ethernet_header(vlans, 16'h86DD, seed);
    l3 = f.size();
    f.push_back(8'h60);
    f.push_back(8'h00);
    f.push_back(8'h00);
    f.push_back(8'h00);
    f.push_back(8'((8 + message.size()) >> 8));
    f.push_back(8'(8 + message.size()));
    f.push_back(8'd17);
    f.push_back(8'd1);
    f.push_back(8'hFE);
    f.push_back(8'h80);
    for (int i = 0; i < 14; i++) f.push_back(8'(seed * (i + 3)));
    f.push_back(8'hFF);
    f.push_back(8'h0E);
    for (int i = 0; i < 12; i++) f.push_back(8'h00);
    f.push_back(8'h01);
    f.push_back(8'h81);
    udp = f.size();
    f.push_back(8'h01);
    f.push_back(8'h40);
    f.push_back(8'(port >> 8));
    f.push_back(8'(port));
    f.push_back(8'((8 + message.size()) >> 8));
    f.push_back(8'(8 + message.size()));
    f.push_back(8'h00);
    f.push_back(8'h00);
    foreach (message[i]) f.push_back(message[i]);
    for (int i = 0; i < padding; i++) f.push_back(8'h00);
    put16(f, udp + 6, udp_checksum(f, l3, udp, 1));
    return f;
  endfunction

  // writes a valid ICV for the given key into a receive frame
  function automatic bytes_t sign_frame(bytes_t b, logic [511:0] key);
    /* verilator no_inline_task */
    parse_t p;
    bytes_t out;
    out = b;
    p = parse_frame(b);
    put_icv(out, p.tlv, icv_of(out, p.ptp, p.length, key));
    if (p.udp >= 0 && !(p.ipv4 && get16(b, p.udp + 6) == 0))
      put16(out, p.udp + 6, udp_checksum(out, p.l3, p.udp, p.ipv6));
    return out;
  endfunction

  // a key block from a seed, short keys followed by zero bytes
  function automatic logic [511:0] make_key(int unsigned seed, int length);
    /* verilator no_inline_task */
    logic [511:0] key;
    int unsigned state;
    key = '0;
    state = seed * 32'd2246822519 + 32'd3266489917;
    for (int i = 0; i < length; i++) begin
      state = state * 32'd1664525 + 32'd1013904223;
      key[511 - 8 * i -: 8] = state[31:24];
    end
    return key;
  endfunction

  function automatic logic [63:0] sa_word(bit valid, bit transmit, logic [15:0] id0, int slot0, bit valid0,
                                          logic [15:0] id1, int slot1, bit valid1);
    logic [63:0] w;
    w = '0;
    w[63] = valid;
    w[62] = transmit;
    w[15:0] = id0;
    w[21:16] = 6'(slot0);
    w[23] = valid0;
    w[39:24] = id1;
    w[45:40] = 6'(slot1);
    w[47] = valid1;
    return w;
  endfunction

  // one frame on an input stream, with what the bench learns of it
  class frame_item;
    int id;
    int port;
    bit rx;
    int number;
    bytes_t bytes;
    logic [127:0] beat_data[$];
    bit beat_sop[$];
    bit beat_eop[$];
    logic [3:0] beat_empty[$];
    bit dropped;
    bit stray;
    bit vector;
    bytes_t version_bytes[2];
    int version_code[2];
    int versions;
    longint sop_cycle;
    longint eop_cycle;
    longint dispatch_by;
    bit phase;
    bit align;
    bit taken;
    int code;
    bytes_t seen;
    int seen_version;
    longint out_sop_cycle;
    longint out_eop_cycle;

    function new();
      id = 0;
      port = 0;
      rx = 0;
      number = 0;
      dropped = 0;
      stray = 0;
      vector = 0;
      versions = 0;
      sop_cycle = -1;
      eop_cycle = -1;
      dispatch_by = -1;
      phase = 0;
      align = 0;
      taken = 0;
      code = -1;
      seen_version = -1;
      out_sop_cycle = -1;
      out_eop_cycle = -1;
    endfunction

    // beats of a whole frame, first byte in data[127:120]
    function void set_bytes(bytes_t b);
      int count;
      logic [127:0] data;
      bytes = b;
      beat_data.delete();
      beat_sop.delete();
      beat_eop.delete();
      beat_empty.delete();
      count = (b.size() + 15) / 16;
      for (int i = 0; i < count; i++) begin
        data = '0;
        for (int j = 0; j < 16; j++)
          if (16 * i + j < b.size()) data[127 - 8 * j -: 8] = b[16 * i + j];
        beat_data.push_back(data);
        beat_sop.push_back(i == 0);
        beat_eop.push_back(i == count - 1);
        beat_empty.push_back(i == count - 1 ? 4'(16 * count - b.size()) : 4'd0);
      end
    endfunction
  endclass

  // one acceptable output of a frame under the model
  class candidate;
    bytes_t bytes;
    int code;
    int sa_version;
    int key_version;
    int slot;
    bit update;
    logic [63:0] state;
  endclass

endpackage
