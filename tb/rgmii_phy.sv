`timescale 1ps/1fs

// RGMII PHY at 1000 Mb/s with a host UDP/IP stack behind it.
module rgmii_phy
  import tb_pkg::*;
(
  output logic       rxc,
  output logic [3:0] rxd,
  output logic       rx_ctl,
  input  logic       txc,
  input  logic [3:0] txd,
  input  logic       tx_ctl,
  input  logic       mdc,
  inout  wire        mdio,
  input  logic       phy_reset_n
);

  // HOST ADDRESSES
  logic [47:0] host_mac   = 48'h02_00_00_5C_00_02;
  logic [31:0] host_ip    = {8'd192, 8'd168, 8'd1, 8'd1};
  logic [47:0] device_mac = 48'h02_00_00_5C_00_01;
  logic [31:0] device_ip  = {8'd192, 8'd168, 8'd1, 8'd50};

  // STATISTICS
  int frames_sent     = 0;
  int frames_received = 0;
  int fcs_errors      = 0;
  int ip_errors       = 0;
  int arp_replies     = 0;
  int unknown_frames  = 0;
  int unknown_tx      = 0;                // X or Z on TX_CTL or TXD while TXC runs
  longint transmit_bytes = 0;             // preamble to FCS of every frame from the device
  int transmit_frames = 0;

  datagram_t  received[$];
  bytes_t     transmit_queue[$];
  bytes_t     arp_frames[$];              // ARP replies from the device, without the FCS

  // EVENTS FROM EVENT FRAMES
  typedef logic [31:0] words_t[$];
  localparam logic [15:0] EVENT_PORT = 16'd23553;
  words_t      event_words[$];            // own words of each event, in arrival order
  real         event_arrival_ps[$];
  bit          event_truncated[$];
  int          event_frames        = 0;
  int          event_frame_errors  = 0;   // bad header, length past the payload or bytes left over
  int          event_sequence_gaps = 0;
  logic [31:0] next_frame_sequence = 0;
  string       event_frame_error_text = "";

  // CRC-32 OF IEEE 802.3
  function automatic logic [31:0] crc32(bytes_t data);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    foreach (data[i]) begin
      crc ^= 32'(data[i]);
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic logic [15:0] ones_sum(bytes_t data, int first, int count);
    logic [31:0] sum;
    sum = 0;
    for (int i = 0; i < count; i += 2)
      sum += {data[first + i], (i + 1 < count) ? data[first + i + 1] : 8'h00};
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    return sum[15:0];
  endfunction

  // FRAME BUILDING
  function automatic void send_frame(logic [47:0] destination, logic [15:0] ethertype, bytes_t payload,
                                     logic [47:0] source);
    bytes_t frame;
    logic [31:0] fcs;
    put48(frame, destination);
    put48(frame, source);
    put16(frame, ethertype);
    foreach (payload[i]) frame.push_back(payload[i]);
    while (frame.size() < 60) frame.push_back(8'h00);
    fcs = crc32(frame);
    for (int i = 0; i < 4; i++) frame.push_back(fcs[8 * i +: 8]);
    transmit_queue.push_back(frame);
  endfunction

  function automatic void send_udp(logic [15:0] source_port, logic [15:0] destination_port, bytes_t payload);
    bytes_t packet;
    logic [15:0] checksum;
    int total;
    total = 28 + payload.size();
    put16(packet, 16'h4500);
    put16(packet, 16'(total));
    put16(packet, 16'(frames_sent));
    put16(packet, 16'h4000);                 // don't fragment
    put16(packet, 16'h4011);                 // TTL 64, UDP
    put16(packet, 16'h0000);
    put32(packet, host_ip);
    put32(packet, device_ip);
    checksum = ~ones_sum(packet, 0, 20);
    packet[10] = checksum[15:8];
    packet[11] = checksum[7:0];
    put16(packet, source_port);
    put16(packet, destination_port);
    put16(packet, 16'(8 + payload.size()));
    put16(packet, 16'h0000);                 // no UDP checksum, allowed over IPv4
    foreach (payload[i]) packet.push_back(payload[i]);
    send_frame(device_mac, 16'h0800, packet, host_mac);
  endfunction

  function automatic void send_arp_request(logic [47:0] destination, logic [47:0] sender_mac, logic [31:0] sender_ip,
                                           logic [31:0] target_ip);
    bytes_t request;
    put16(request, 16'd1);
    put16(request, 16'h0800);
    put16(request, 16'h0604);
    put16(request, 16'd1);
    put48(request, sender_mac);
    put32(request, sender_ip);
    put48(request, 48'h0);
    put32(request, target_ip);
    send_frame(destination, 16'h0806, request, sender_mac);
  endfunction

  // FRAME PARSING
  function automatic void parse_frame(bytes_t frame);
    bytes_t body, packet, reply;
    logic [31:0] fcs;
    logic [15:0] ethertype;
    int header_length, total;
    datagram_t item;

    if (frame.size() < 64) begin
      fcs_errors++;
      return;
    end
    body = frame[0 : frame.size() - 5];
    fcs = crc32(body);
    if ({frame[frame.size() - 1], frame[frame.size() - 2], frame[frame.size() - 3], frame[frame.size() - 4]} != fcs) begin
      fcs_errors++;
      return;
    end
    frames_received++;
    ethertype = get16(body, 12);
    packet = body[14 : body.size() - 1];

    // ARP request for the host, or a reply of the device kept whole for the testbench
    if (ethertype == 16'h0806) begin
      if (get16(packet, 6) == 16'd2) arp_frames.push_back(body);
      if (get16(packet, 6) == 16'd1 && get32(packet, 24) == host_ip) begin
        put16(reply, 16'd1);
        put16(reply, 16'h0800);
        put16(reply, 16'h0604);
        put16(reply, 16'd2);
        put48(reply, host_mac);
        put32(reply, host_ip);
        for (int i = 8; i < 18; i++) reply.push_back(packet[i]);
        send_frame({packet[8], packet[9], packet[10], packet[11], packet[12], packet[13]}, 16'h0806, reply, host_mac);
        arp_replies++;
      end
      return;
    end

    // IPv4 and UDP
    if (ethertype != 16'h0800 || packet[0][7:4] != 4) begin
      unknown_frames++;
      return;
    end
    header_length = 4 * packet[0][3:0];
    total = get16(packet, 2);
    if (ones_sum(packet, 0, header_length) != 16'hFFFF || total > packet.size() || packet[9] != 8'h11) begin
      ip_errors++;
      return;
    end
    item.source_ip        = get32(packet, 12);
    item.source_port      = get16(packet, header_length);
    item.destination_port = get16(packet, header_length + 2);
    item.payload          = packet[header_length + 8 : total - 1];
    item.arrival_ps       = $realtime;
    if (item.source_port == EVENT_PORT && item.source_ip == device_ip) decode_events(item);
    else received.push_back(item);
  endfunction

  // EVENT FRAME DECODE
  // Payload: {version 01, 00, event count}, frame sequence, then a length word and the words of each event.
  function automatic void event_frame_error(string text);
    if (event_frame_errors == 0) event_frame_error_text = text;
    event_frame_errors++;
  endfunction

  function automatic void decode_events(datagram_t item);
    logic [31:0] header, frame_number, length_word;
    int          count, at, size;
    words_t      words;
    size = item.payload.size();
    if (size < 8 || size % 4 != 0) begin
      event_frame_error($sformatf("event frame payload of %0d bytes", size));
      return;
    end
    header   = get32(item.payload, 0);
    frame_number = get32(item.payload, 4);
    if (header[31:16] != 16'h0100) event_frame_error($sformatf("event frame header %08h", header));
    if (item.destination_port != EVENT_PORT) event_frame_error($sformatf("event frame to port %0d", item.destination_port));
    if (frame_number != next_frame_sequence) begin
      event_sequence_gaps++;
      event_frame_error($sformatf("event frame frame_number %0d, expected %0d", frame_number, next_frame_sequence));
    end
    next_frame_sequence = frame_number + 1;
    event_frames++;
    count = header[15:0];
    if (count == 0) event_frame_error("event frame without events");
    at = 8;
    for (int e = 0; e < count; e++) begin
      if (at + 4 > size) begin
        event_frame_error($sformatf("event frame %0d holds %0d of %0d events", frame_number, e, count));
        return;
      end
      length_word = get32(item.payload, at);
      at += 4;
      if (length_word[31:17] != 0 || at + 4 * length_word[15:0] > size) begin
        event_frame_error($sformatf("event frame %0d: length word %08h at byte %0d", frame_number, length_word, at - 4));
        return;
      end
      words = {};
      for (int i = 0; i < length_word[15:0]; i++) words.push_back(get32(item.payload, at + 4 * i));
      at += 4 * length_word[15:0];
      event_words.push_back(words);
      event_arrival_ps.push_back(item.arrival_ps);
      event_truncated.push_back(length_word[16]);
    end
    if (at != size) event_frame_error($sformatf("event frame %0d: %0d bytes after the last event", frame_number, size - at));
  endfunction

  // RECEIVE CLOCK AND DATA TOWARD THE DEVICE
  // Data is launched 2 ns ahead of each RXC edge, the delayed-clock (90 degree) alignment.
  initial begin
    bytes_t frame;
    bytes_t line;
    int     index;
    int     gap;
    bit     active;
    rxc    = 1'b0;
    rxd    = 4'h0;
    rx_ctl = 1'b0;
    index  = 0;
    gap    = 0;
    forever begin
      if (index >= line.size() && gap == 0 && transmit_queue.size() != 0) begin
        frame = transmit_queue.pop_front();
        line = {};
        for (int i = 0; i < 7; i++) line.push_back(8'h55);
        line.push_back(8'hD5);
        foreach (frame[i]) line.push_back(frame[i]);
        frames_sent++;
        index = 0;
      end
      active = index < line.size();
      rxd    = active ? line[index][3:0] : 4'h0;
      rx_ctl = active;
      #2000 rxc = 1'b1;
      #2000;
      if (active) rxd = line[index][7:4];
      #2000 rxc = 1'b0;
      #2000;
      if (active) begin
        index++;
        if (index == line.size()) gap = 12;
      end else if (gap > 0) begin
        gap--;
      end
    end
  end

  // TRANSMIT DATA FROM THE DEVICE
  bytes_t   incoming;
  bit       in_frame = 0;
  logic [3:0] low_nibble;

  always @(posedge txc) begin
    if ($isunknown(tx_ctl) || (tx_ctl === 1'b1 && $isunknown(txd))) unknown_tx++;
    low_nibble = txd;
    if (tx_ctl === 1'b1) in_frame = 1;
    else if (in_frame) begin
      in_frame = 0;
      finish_frame();
    end
  end

  always @(negedge txc)
    if (in_frame) begin
      incoming.push_back({txd, low_nibble});
      transmit_bytes++;
    end

  function automatic void finish_frame();
    int sfd;
    transmit_frames++;
    sfd = -1;
    foreach (incoming[i])
      if (incoming[i] == 8'hD5) begin
        sfd = i;
        break;
      end
    if (sfd >= 0 && sfd + 1 < incoming.size()) parse_frame(incoming[sfd + 1 : incoming.size() - 1]);
    else fcs_errors++;
    incoming = {};
  endfunction

  // MANAGEMENT INTERFACE
  // Clause 22 frames are taken at the rising MDC edge. Read data is driven 10 ns after the
  // rising edge and held to the next one. The model answers whether or not phy_reset_n is
  // low, because the reset the device gives its PHY lasts 8.4 ms.
  logic [4:0]  mdio_address = 5'd1;
  logic [15:0] mdio_registers [32];
  int          mdio_reads   = 0;
  int          mdio_writes  = 0;
  int          mdio_errors  = 0;              // bad start, op or write turnaround
  logic        mdio_drive   = 1'b0;
  logic        mdio_value   = 1'b1;

  assign mdio = mdio_drive ? mdio_value : 1'bz;

  initial
    for (int r = 0; r < 32; r++) mdio_registers[r] = 16'h5A00 | 16'(r);

  int          mdio_ones     = 0;
  int          mdio_position = -1;            // frame bit after the preamble, the start bits are 1 and 2
  logic [13:0] mdio_header;
  logic [17:0] mdio_tail;                     // turnaround and data of a write
  bit          mdio_answer;

  always @(posedge mdc) begin
    logic sample;
    sample = mdio === 1'b0 ? 1'b0 : 1'b1;

    // preamble and start
    if (mdio_position < 0) begin
      if (sample) mdio_ones++;
      else begin
        if (mdio_ones >= 32) begin
          mdio_position = 1;
          mdio_header = 14'd0;
        end
        mdio_ones = 0;
      end
    end else begin
      mdio_position++;
      if (mdio_position <= 14) mdio_header = {mdio_header[12:0], sample};
      else mdio_tail = {mdio_tail[16:0], sample};

      // header complete: ST 01, OP 10 read or 01 write
      if (mdio_position == 14) begin
        mdio_answer = mdio_header[13:12] == 2'b01 && mdio_header[11:10] == 2'b10 && mdio_header[9:5] == mdio_address;
        if (mdio_header[13:12] != 2'b01 || !(mdio_header[11:10] inside {2'b01, 2'b10})) begin
          mdio_errors++;
          mdio_position = -1;
        end
      end

      // read: turnaround zero after bit 15, then data MSB first, released after bit 32
      if (mdio_position >= 15 && mdio_header[11:10] == 2'b10) begin
        if (mdio_position == 15 && mdio_answer) mdio_reads++;
        #10000;
        mdio_drive = mdio_answer && mdio_position <= 31;
        if (mdio_position == 15) mdio_value = 1'b0;
        else if (mdio_position <= 31) mdio_value = mdio_registers[mdio_header[4:0]][31 - mdio_position];
        if (mdio_position == 32) mdio_position = -1;
      end

      // write: turnaround 10, then the data
      if (mdio_position == 32 && mdio_header[11:10] == 2'b01) begin
        if (mdio_tail[17:16] != 2'b10) mdio_errors++;
        else if (mdio_header[9:5] == mdio_address) begin
          mdio_registers[mdio_header[4:0]] = mdio_tail[15:0];
          mdio_writes++;
        end
        mdio_position = -1;
      end
    end
  end

endmodule
