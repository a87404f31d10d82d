package piombino_model;

  typedef logic [31:0] quadlet_queue_t[$];
  typedef logic [7:0] byte_queue_t[$];
  typedef logic [15:0] tick_queue_t[$];

  // TRANSACTION CODES
  localparam logic [3:0] TCODE_WRITE_QUADLET_REQUEST = 4'h0;
  localparam logic [3:0] TCODE_WRITE_BLOCK_REQUEST = 4'h1;
  localparam logic [3:0] TCODE_WRITE_RESPONSE = 4'h2;
  localparam logic [3:0] TCODE_READ_QUADLET_REQUEST = 4'h4;
  localparam logic [3:0] TCODE_READ_BLOCK_REQUEST = 4'h5;
  localparam logic [3:0] TCODE_READ_QUADLET_RESPONSE = 4'h6;
  localparam logic [3:0] TCODE_READ_BLOCK_RESPONSE = 4'h7;
  localparam logic [3:0] TCODE_CYCLE_START = 4'h8;
  localparam logic [3:0] TCODE_LOCK_REQUEST = 4'h9;
  localparam logic [3:0] TCODE_ISOCHRONOUS = 4'hA;
  localparam logic [3:0] TCODE_LOCK_RESPONSE = 4'hB;

  // ACK CODES
  localparam logic [3:0] ACK_COMPLETE = 4'b0001;
  localparam logic [3:0] ACK_PENDING = 4'b0010;
  localparam logic [3:0] ACK_BUSY_X = 4'b0100;
  localparam logic [3:0] ACK_BUSY_A = 4'b0101;
  localparam logic [3:0] ACK_BUSY_B = 4'b0110;
  localparam logic [3:0] ACK_DATA_ERROR = 4'b1101;
  localparam logic [3:0] ACK_TYPE_ERROR = 4'b1110;
  localparam logic [3:0] ACK_NONE = 4'b0000;   // no ack is sent

  // TIMING
  localparam int TICKS_PER_CYCLE = 3072;
  localparam int TICKS_WRAP = 49152;           // 16 cycles of 24.576 MHz ticks
  localparam int TICKS_HALF = 24576;
  localparam logic [15:0] SYT_NO_INFO = 16'hFFFF;
  localparam logic [15:0] BROADCAST_ID = 16'hFFFF;

  // CRC-32

  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    logic feedback;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      feedback = crc[31] ^ data[bit_index];
      crc = {crc[30:0], 1'b0};
      if (feedback) crc = crc ^ 32'h04C1_1DB7;
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc32_quadlet(logic [31:0] crc, logic [31:0] data);
    for (int byte_index = 3; byte_index >= 0; byte_index--)
      crc = crc32_byte(crc, data[8*byte_index +: 8]);
    return crc;
  endfunction

  // The value sent on the bus, the complement of the register after the
  // last quadlet.
  function automatic logic [31:0] packet_crc(quadlet_queue_t quadlets);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    foreach (quadlets[i]) crc = crc32_quadlet(crc, quadlets[i]);
    return ~crc;
  endfunction

  function automatic logic [31:0] bytes_crc(byte_queue_t bytes);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    foreach (bytes[i]) crc = crc32_byte(crc, bytes[i]);
    return ~crc;
  endfunction

  // BYTES AND QUADLETS

  function automatic byte_queue_t packet_bytes(quadlet_queue_t quadlets);
    byte_queue_t bytes;
    foreach (quadlets[i])
      for (int byte_index = 3; byte_index >= 0; byte_index--)
        bytes.push_back(quadlets[i][8*byte_index +: 8]);
    return bytes;
  endfunction

  // Trailing bytes of a length that is not a multiple of four are padded
  // with zeros, as on the bus.
  function automatic quadlet_queue_t packet_quadlets(byte_queue_t bytes);
    quadlet_queue_t quadlets;
    logic [31:0] quadlet;
    for (int i = 0; i < bytes.size(); i += 4) begin
      quadlet = '0;
      for (int k = 0; k < 4; k++)
        if (i + k < bytes.size()) quadlet[8*(3-k) +: 8] = bytes[i+k];
      quadlets.push_back(quadlet);
    end
    return quadlets;
  endfunction

  function automatic quadlet_queue_t slice(quadlet_queue_t quadlets, int first, int count);
    quadlet_queue_t part;
    for (int i = first; i < first + count && i < quadlets.size(); i++)
      part.push_back(quadlets[i]);
    return part;
  endfunction

  // ACKNOWLEDGE

  function automatic logic [7:0] ack_byte(logic [3:0] code);
    return {code, ~code};
  endfunction

  // Returns 0 for a byte whose check nibble is wrong or whose code is reserved,
  // which the link takes as a missing ack.
  function automatic bit ack_parse(logic [7:0] ack, output logic [3:0] code);
    code = ack[7:4];
    if (ack[3:0] != ~ack[7:4]) return 0;
    return code inside {ACK_COMPLETE, ACK_PENDING, ACK_BUSY_X, ACK_BUSY_A, ACK_BUSY_B,
                        ACK_DATA_ERROR, ACK_TYPE_ERROR};
  endfunction

  function automatic bit ack_is_busy(logic [3:0] code);
    return code inside {ACK_BUSY_X, ACK_BUSY_A, ACK_BUSY_B};
  endfunction

  // TICKS AND SYT

  function automatic logic [15:0] ticks_add(logic [15:0] a, logic [15:0] b);
    return 16'((32'(a) + 32'(b)) % TICKS_WRAP);
  endfunction

  function automatic logic [15:0] ticks_sub(logic [15:0] a, logic [15:0] b);
    return 16'((32'(a) + TICKS_WRAP - 32'(b) % TICKS_WRAP) % TICKS_WRAP);
  endfunction

  function automatic logic [15:0] ticks_scale(logic [15:0] period, int unsigned blocks);
    return 16'((longint'(period) * blocks) % TICKS_WRAP);
  endfunction

  // A time counts as reached when it lies in the half of the 2 ms wrap
  // behind now.
  function automatic bit ticks_reached(logic [15:0] now, logic [15:0] time_ticks);
    return 32'(ticks_sub(now, time_ticks)) < TICKS_HALF;
  endfunction

  function automatic logic [15:0] ticks_to_syt(logic [15:0] ticks);
    logic [15:0] wrapped;
    wrapped = 16'(32'(ticks) % TICKS_WRAP);
    return {4'(wrapped / TICKS_PER_CYCLE), 12'(wrapped % TICKS_PER_CYCLE)};
  endfunction

  function automatic logic [15:0] syt_to_ticks(logic [15:0] syt);
    return ticks_add(16'(32'(syt[15:12]) * TICKS_PER_CYCLE), {4'b0, syt[11:0]});
  endfunction

  function automatic logic [31:0] cycle_time(logic [6:0] seconds, logic [12:0] count, logic [11:0] offset);
    return {seconds, count, offset};
  endfunction

  function automatic logic [15:0] cycle_time_to_ticks(logic [31:0] time_value);
    return ticks_add(16'(32'(time_value[15:12]) * TICKS_PER_CYCLE), {4'b0, time_value[11:0]});
  endfunction

  // Cycle time plus ticks
  function automatic logic [31:0] cycle_time_advance(logic [31:0] time_value, int unsigned ticks);
    longint unsigned total;
    longint unsigned cycle_ticks;
    cycle_ticks = 64'(TICKS_PER_CYCLE);
    total = (64'(time_value[31:25]) * 8000 + 64'(time_value[24:12])) * cycle_ticks
            + 64'(time_value[11:0]) + 64'(ticks);
    total = total % (128 * 8000 * cycle_ticks);
    return {7'(total / (8000 * cycle_ticks)), 13'((total / cycle_ticks) % 8000), 12'(total % cycle_ticks)};
  endfunction

  // CIP HEADER

  typedef struct packed {
    logic [5:0] sid;
    logic [7:0] dbs;
    logic [1:0] fn;
    logic [2:0] qpc;
    logic sph;
    logic [7:0] dbc;
    logic [5:0] fmt;
    logic [7:0] fdf;
    logic [15:0] syt;
  } cip_t;

  function automatic logic [31:0] cip0(cip_t cip);
    return {2'b00, cip.sid, cip.dbs, cip.fn, cip.qpc, cip.sph, 2'b00, cip.dbc};
  endfunction

  function automatic logic [31:0] cip1(cip_t cip);
    return {2'b10, cip.fmt, cip.fdf, cip.syt};
  endfunction

  // Returns 0 when either quadlet lacks its marker bits.
  function automatic bit cip_parse(logic [31:0] quadlet0, logic [31:0] quadlet1, output cip_t cip);
    cip.sid = quadlet0[29:24];
    cip.dbs = quadlet0[23:16];
    cip.fn = quadlet0[15:14];
    cip.qpc = quadlet0[13:11];
    cip.sph = quadlet0[10];
    cip.dbc = quadlet0[7:0];
    cip.fmt = quadlet1[29:24];
    cip.fdf = quadlet1[23:16];
    cip.syt = quadlet1[15:0];
    return quadlet0[31:30] == 2'b00 && quadlet1[31:30] == 2'b10;
  endfunction

  function automatic logic [7:0] dbc_next(logic [7:0] dbc, int unsigned blocks);
    return 8'((32'(dbc) + blocks) % 256);
  endfunction

  // ISOCHRONOUS PACKETS

  function automatic logic [31:0] iso_header(logic [15:0] data_length, logic [1:0] tag,
                                             logic [5:0] channel, logic [3:0] sy);
    return {data_length, tag, channel, TCODE_ISOCHRONOUS, sy};
  endfunction

  // Full packet as sent: header, header CRC, data quadlets, data CRC.
  function automatic quadlet_queue_t iso_packet(logic [1:0] tag, logic [5:0] channel, logic [3:0] sy,
                                                quadlet_queue_t data);
    quadlet_queue_t packet;
    quadlet_queue_t header;
    header.push_back(iso_header(16'(4 * data.size()), tag, channel, sy));
    packet = header;
    packet.push_back(packet_crc(header));
    foreach (data[i]) packet.push_back(data[i]);
    packet.push_back(packet_crc(data));
    return packet;
  endfunction

  // Payload of a CIP packet: CIP0, CIP1, then DBS quadlets per block.
  function automatic quadlet_queue_t cip_payload(cip_t cip, quadlet_queue_t blocks);
    quadlet_queue_t payload;
    payload.push_back(cip0(cip));
    payload.push_back(cip1(cip));
    foreach (blocks[i]) payload.push_back(blocks[i]);
    return payload;
  endfunction

  typedef struct {
    logic [15:0] data_length;
    logic [1:0] tag;
    logic [5:0] channel;
    logic [3:0] tcode;
    logic [3:0] sy;
    bit header_crc_good;
    bit data_crc_good;
    quadlet_queue_t data;
  } iso_fields_t;

  // Returns 0 when the packet is too short for its data_length.
  function automatic bit iso_parse(quadlet_queue_t packet, output iso_fields_t fields);
    int data_quadlets;
    fields.data.delete();
    fields.header_crc_good = 0;
    fields.data_crc_good = 0;
    if (packet.size() < 2) return 0;
    {fields.data_length, fields.tag, fields.channel, fields.tcode, fields.sy} = packet[0];
    fields.header_crc_good = packet[1] == packet_crc(slice(packet, 0, 1));
    data_quadlets = (int'(fields.data_length) + 3) / 4;
    if (packet.size() != 2 + data_quadlets + 1) return 0;
    fields.data = slice(packet, 2, data_quadlets);
    fields.data_crc_good = packet[2 + data_quadlets] == packet_crc(fields.data);
    return 1;
  endfunction

  // CYCLE START

  function automatic quadlet_queue_t cycle_start_packet(logic [15:0] source_id, logic [31:0] time_value);
    quadlet_queue_t packet;
    packet.push_back({16'hFFFF, 6'd0, 2'd0, TCODE_CYCLE_START, 4'd0});
    packet.push_back({source_id, 16'hFFFF});
    packet.push_back(32'hF000_0200);
    packet.push_back(time_value);
    packet.push_back(packet_crc(packet));
    return packet;
  endfunction

  function automatic bit is_cycle_start(quadlet_queue_t packet, output logic [31:0] time_value);
    time_value = '0;
    if (packet.size() != 5) return 0;
    if (packet[0][31:16] != 16'hFFFF || packet[0][7:4] != TCODE_CYCLE_START) return 0;
    if (packet[4] != packet_crc(slice(packet, 0, 4))) return 0;
    time_value = packet[3];
    return 1;
  endfunction

  // ASYNCHRONOUS PACKETS

  function automatic int async_header_quadlets(logic [3:0] tcode);
    case (tcode)
      TCODE_WRITE_RESPONSE, TCODE_READ_QUADLET_REQUEST: return 3;
      default: return 4;
    endcase
  endfunction

  function automatic bit async_has_data(logic [3:0] tcode);
    return tcode inside {TCODE_WRITE_BLOCK_REQUEST, TCODE_READ_BLOCK_RESPONSE,
                         TCODE_LOCK_REQUEST, TCODE_LOCK_RESPONSE};
  endfunction

  function automatic bit is_response(logic [3:0] tcode);
    return tcode inside {TCODE_WRITE_RESPONSE, TCODE_READ_QUADLET_RESPONSE,
                         TCODE_READ_BLOCK_RESPONSE, TCODE_LOCK_RESPONSE};
  endfunction

  function automatic logic [31:0] async_first_quadlet(logic [15:0] destination, logic [5:0] tl,
                                                      logic [1:0] rt, logic [3:0] tcode, logic [3:0] pri);
    return {destination, tl, rt, tcode, pri};
  endfunction

  // Header, header CRC and, where the tcode has a data block, the data
  // quadlets and data CRC.
  function automatic quadlet_queue_t async_packet(quadlet_queue_t header, quadlet_queue_t data);
    quadlet_queue_t packet;
    packet = header;
    packet.push_back(packet_crc(header));
    if (async_has_data(header[0][7:4])) begin
      foreach (data[i]) packet.push_back(data[i]);
      packet.push_back(packet_crc(data));
    end
    return packet;
  endfunction

  function automatic quadlet_queue_t write_quadlet_request(logic [15:0] destination, logic [15:0] source,
                                                           logic [5:0] tl, logic [47:0] offset,
                                                           logic [31:0] value);
    quadlet_queue_t header;
    quadlet_queue_t data;
    header.push_back(async_first_quadlet(destination, tl, 2'b00, TCODE_WRITE_QUADLET_REQUEST, 4'd0));
    header.push_back({source, offset[47:32]});
    header.push_back(offset[31:0]);
    header.push_back(value);
    return async_packet(header, data);
  endfunction

  function automatic quadlet_queue_t write_block_request(logic [15:0] destination, logic [15:0] source,
                                                         logic [5:0] tl, logic [47:0] offset,
                                                         quadlet_queue_t data);
    quadlet_queue_t header;
    header.push_back(async_first_quadlet(destination, tl, 2'b00, TCODE_WRITE_BLOCK_REQUEST, 4'd0));
    header.push_back({source, offset[47:32]});
    header.push_back(offset[31:0]);
    header.push_back({16'(4 * data.size()), 16'h0000});
    return async_packet(header, data);
  endfunction

  function automatic quadlet_queue_t read_quadlet_request(logic [15:0] destination, logic [15:0] source,
                                                          logic [5:0] tl, logic [47:0] offset);
    quadlet_queue_t header;
    quadlet_queue_t data;
    header.push_back(async_first_quadlet(destination, tl, 2'b00, TCODE_READ_QUADLET_REQUEST, 4'd0));
    header.push_back({source, offset[47:32]});
    header.push_back(offset[31:0]);
    return async_packet(header, data);
  endfunction

  function automatic quadlet_queue_t read_block_request(logic [15:0] destination, logic [15:0] source,
                                                        logic [5:0] tl, logic [47:0] offset,
                                                        logic [15:0] data_length);
    quadlet_queue_t header;
    quadlet_queue_t data;
    header.push_back(async_first_quadlet(destination, tl, 2'b00, TCODE_READ_BLOCK_REQUEST, 4'd0));
    header.push_back({source, offset[47:32]});
    header.push_back(offset[31:0]);
    header.push_back({data_length, 16'h0000});
    return async_packet(header, data);
  endfunction

  function automatic quadlet_queue_t write_response(logic [15:0] destination, logic [15:0] source,
                                                    logic [5:0] tl, logic [3:0] rcode);
    quadlet_queue_t header;
    quadlet_queue_t data;
    header.push_back(async_first_quadlet(destination, tl, 2'b00, TCODE_WRITE_RESPONSE, 4'd0));
    header.push_back({source, rcode, 12'h000});
    header.push_back(32'h0000_0000);
    return async_packet(header, data);
  endfunction

  function automatic quadlet_queue_t read_quadlet_response(logic [15:0] destination, logic [15:0] source,
                                                           logic [5:0] tl, logic [3:0] rcode,
                                                           logic [31:0] value);
    quadlet_queue_t header;
    quadlet_queue_t data;
    header.push_back(async_first_quadlet(destination, tl, 2'b00, TCODE_READ_QUADLET_RESPONSE, 4'd0));
    header.push_back({source, rcode, 12'h000});
    header.push_back(32'h0000_0000);
    header.push_back(value);
    return async_packet(header, data);
  endfunction

  function automatic quadlet_queue_t read_block_response(logic [15:0] destination, logic [15:0] source,
                                                         logic [5:0] tl, logic [3:0] rcode,
                                                         quadlet_queue_t data);
    quadlet_queue_t header;
    header.push_back(async_first_quadlet(destination, tl, 2'b00, TCODE_READ_BLOCK_RESPONSE, 4'd0));
    header.push_back({source, rcode, 12'h000});
    header.push_back(32'h0000_0000);
    header.push_back({16'(4 * data.size()), 16'h0000});
    return async_packet(header, data);
  endfunction

  typedef struct {
    logic [15:0] destination;
    logic [15:0] source;
    logic [5:0] tl;
    logic [1:0] rt;
    logic [3:0] tcode;
    logic [3:0] pri;
    logic [15:0] data_length;
    bit header_crc_good;
    bit data_crc_good;
    quadlet_queue_t header;
    quadlet_queue_t data;
  } async_fields_t;

  // Returns 0 when the packet is shorter or longer than its tcode and
  // data_length give.
  function automatic bit async_parse(quadlet_queue_t packet, output async_fields_t fields);
    int header_quadlets;
    int data_quadlets;
    fields.header.delete();
    fields.data.delete();
    fields.header_crc_good = 0;
    fields.data_crc_good = 0;
    fields.data_length = '0;
    if (packet.size() < 1) return 0;
    {fields.destination, fields.tl, fields.rt, fields.tcode, fields.pri} = packet[0];
    header_quadlets = async_header_quadlets(fields.tcode);
    if (packet.size() < header_quadlets + 1) return 0;
    fields.header = slice(packet, 0, header_quadlets);
    fields.source = packet[1][31:16];
    fields.header_crc_good = packet[header_quadlets] == packet_crc(fields.header);
    if (!async_has_data(fields.tcode)) begin
      fields.data_crc_good = 1;
      return packet.size() == header_quadlets + 1;
    end
    fields.data_length = packet[3][31:16];
    data_quadlets = (int'(fields.data_length) + 3) / 4;
    if (packet.size() != header_quadlets + 1 + data_quadlets + 1) return 0;
    fields.data = slice(packet, header_quadlets + 1, data_quadlets);
    fields.data_crc_good = packet[header_quadlets + 1 + data_quadlets] == packet_crc(fields.data);
    return 1;
  endfunction

  // Ack the link sends for a packet with a good header CRC. ACK_NONE for a
  // broadcast or a packet for another node.
  function automatic logic [3:0] ack_decision(logic [15:0] destination, logic [15:0] node_id,
                                              bit data_crc_good, bit room, logic [3:0] tcode);
    if (destination == BROADCAST_ID || destination != node_id) return ACK_NONE;
    if (!room) return ACK_BUSY_X;
    if (!data_crc_good) return ACK_DATA_ERROR;
    if (is_response(tcode)) return ACK_COMPLETE;
    return ACK_PENDING;
  endfunction

  // Entry the host reads from a receive queue: a length quadlet (quadlets
  // that follow, tcode) and the packet without its CRCs.
  function automatic quadlet_queue_t rx_queue_entry(async_fields_t fields);
    quadlet_queue_t entry;
    entry.push_back({16'(fields.header.size() + fields.data.size()), 12'h000, fields.tcode});
    foreach (fields.header[i]) entry.push_back(fields.header[i]);
    foreach (fields.data[i]) entry.push_back(fields.data[i]);
    return entry;
  endfunction

  // TRANSMIT FDF
  localparam logic [5:0] FMT_AM824 = 6'h10;
  localparam logic [7:0] FDF_NO_DATA = 8'hFF;

  // An AM824 packet without a data block is a NO-DATA packet (IEC 61883-6, Audio and Music Data
  // Transmission Protocol) with FDF 0xFF. Every other packet carries the context's FDF.
  function automatic logic [7:0] transmit_fdf(logic [5:0] fmt, logic [7:0] fdf, int unsigned blocks);
    if (fmt == FMT_AM824 && blocks == 0)
      return FDF_NO_DATA;
    return fdf;
  endfunction

  // TRANSMIT SYT

  // SYT of a transmitted packet: the first block i with (dbc + i) a multiple
  // of SYT_INTERVAL gives its arrival ticks plus TRANSFER_DELAY.
  function automatic logic [15:0] transmit_syt(logic [7:0] dbc, tick_queue_t arrival,
                                               logic [3:0] syt_interval_log2, logic [15:0] transfer_delay);
    int unsigned interval;
    interval = 1 << syt_interval_log2;
    foreach (arrival[i])
      if ((int'(dbc) + i) % interval == 0)
        return ticks_to_syt(ticks_add(arrival[i], transfer_delay));
    return SYT_NO_INFO;
  endfunction

  // Expected CIP packet payload for one round: blocks are the data quadlets
  // of the blocks sent (DBS each), arrival their tag-word ticks.
  function automatic quadlet_queue_t transmit_payload(cip_t settings, quadlet_queue_t blocks,
                                                      tick_queue_t arrival, logic [3:0] syt_interval_log2,
                                                      logic [15:0] transfer_delay);
    cip_t cip;
    cip = settings;
    cip.fdf = transmit_fdf(settings.fmt, settings.fdf, arrival.size());
    cip.syt = transmit_syt(settings.dbc, arrival, syt_interval_log2, transfer_delay);
    return cip_payload(cip, blocks);
  endfunction

  // RECEIVE PRESENTATION TIMES

  typedef struct packed {
    logic valid;
    logic [7:0] dbc;
    logic [15:0] ticks;
  } anchor_t;

  // Blocks are taken in DBC order. The first block of a packet whose DBC is
  // a multiple of SYT_INTERVAL takes the packet's SYT and becomes the anchor,
  // so the blocks before it still use the previous anchor. Every other block,
  // and every block of a packet with SYT 0xFFFF, takes the anchor plus
  // BLOCK_PERIOD per block between them (modulo 256 blocks).
  function automatic int syt_block_index(logic [7:0] dbc, int unsigned blocks, logic [15:0] syt,
                                         logic [3:0] syt_interval_log2);
    int unsigned interval;
    interval = 1 << syt_interval_log2;
    if (syt == SYT_NO_INFO) return -1;
    for (int unsigned i = 0; i < blocks; i++)
      if ((int'(dbc) + i) % interval == 0) return int'(i);
    return -1;
  endfunction

  function automatic anchor_t next_anchor(anchor_t anchor, logic [7:0] dbc, int unsigned blocks,
                                          logic [15:0] syt, logic [3:0] syt_interval_log2);
    int index;
    anchor_t updated;
    index = syt_block_index(dbc, blocks, syt, syt_interval_log2);
    if (index < 0) return anchor;
    updated.valid = 1'b1;
    updated.dbc = dbc_next(dbc, index);
    updated.ticks = syt_to_ticks(syt);
    return updated;
  endfunction

  // Anchor in force for block i of a packet: the one before the packet up to
  // the SYT block, the packet's own from there on. A block under an invalid
  // anchor arrived before the context had any SYT and has no time.
  function automatic anchor_t block_anchor(anchor_t previous, logic [7:0] dbc, int unsigned blocks,
                                           logic [15:0] syt, logic [3:0] syt_interval_log2, int unsigned i);
    int index;
    index = syt_block_index(dbc, blocks, syt, syt_interval_log2);
    if (index >= 0 && i >= index) return next_anchor(previous, dbc, blocks, syt, syt_interval_log2);
    return previous;
  endfunction

  function automatic logic [15:0] presentation_time(anchor_t anchor, logic [7:0] block_dbc,
                                                    logic [15:0] block_period);
    logic [7:0] distance;
    distance = block_dbc - anchor.dbc;
    return ticks_add(anchor.ticks, ticks_scale(block_period, int'(distance)));
  endfunction

endpackage
