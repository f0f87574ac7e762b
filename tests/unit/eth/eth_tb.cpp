#include "Veth_top.h"
#include "verilated.h"
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <map>
#include <vector>

typedef std::vector<uint8_t> Bytes;

static const uint8_t BOARD_MAC[6] = {0x02, 0x00, 0x00, 0x5C, 0x00, 0x01};
static const uint8_t HOST_MAC[6] = {0x02, 0x11, 0x22, 0x33, 0x44, 0x55};
static const uint32_t BOARD_IP = 0xC0A80132;
static const uint32_t HOST_IP = 0xC0A80101;
static const uint16_t HOST_PORT = 40000;

static int failures = 0;

#define CHECK(cond, ...)                                   \
  do {                                                     \
    if (!(cond)) {                                         \
      failures++;                                          \
      printf("FAIL %s:%d: ", __FILE__, __LINE__);          \
      printf(__VA_ARGS__);                                 \
      printf("\n");                                        \
    }                                                      \
  } while (0)

// CHECKSUMS
static uint32_t crc32(const uint8_t* data, size_t length) {
  uint32_t crc = 0xFFFFFFFF;
  for (size_t i = 0; i < length; i++) {
    crc ^= data[i];
    for (int k = 0; k < 8; k++) crc = (crc & 1) ? (crc >> 1) ^ 0xEDB88320 : crc >> 1;
  }
  return ~crc;
}

static uint16_t ones_sum(const uint8_t* data, size_t length) {
  uint32_t sum = 0;
  for (size_t i = 0; i + 1 < length; i += 2) sum += (data[i] << 8) | data[i + 1];
  if (length & 1) sum += data[length - 1] << 8;
  while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
  return sum;
}

static void put16(Bytes& b, uint16_t v) { b.push_back(v >> 8); b.push_back(v & 0xFF); }
static void put32(Bytes& b, uint32_t v) { put16(b, v >> 16); put16(b, v & 0xFFFF); }
static uint16_t get16(const Bytes& b, size_t i) { return (b[i] << 8) | b[i + 1]; }
static uint32_t get32(const Bytes& b, size_t i) { return ((uint32_t)get16(b, i) << 16) | get16(b, i + 2); }

// FRAME BUILDERS (host side)
static Bytes ethernet(const uint8_t* dst, uint16_t type, const Bytes& payload) {
  Bytes f(dst, dst + 6);
  f.insert(f.end(), HOST_MAC, HOST_MAC + 6);
  put16(f, type);
  f.insert(f.end(), payload.begin(), payload.end());
  while (f.size() < 60) f.push_back(0);
  uint32_t fcs = crc32(f.data(), f.size());
  for (int k = 0; k < 4; k++) f.push_back(fcs >> (8 * k));
  return f;
}

static Bytes ipv4(uint8_t protocol, const Bytes& body, uint32_t dst_ip = BOARD_IP) {
  Bytes h;
  put16(h, 0x4500);
  put16(h, 20 + body.size());
  put16(h, 0x1234);
  put16(h, 0x0000);
  h.push_back(64);
  h.push_back(protocol);
  put16(h, 0);
  put32(h, HOST_IP);
  put32(h, dst_ip);
  uint16_t sum = ~ones_sum(h.data(), 20);
  h[10] = sum >> 8;
  h[11] = sum & 0xFF;
  h.insert(h.end(), body.begin(), body.end());
  return h;
}

static Bytes udp(uint16_t src_port, uint16_t dst_port, const Bytes& payload) {
  Bytes u;
  put16(u, src_port);
  put16(u, dst_port);
  put16(u, 8 + payload.size());
  put16(u, 0);
  u.insert(u.end(), payload.begin(), payload.end());
  return u;
}

struct Op { uint8_t code; uint16_t addr; uint32_t data; };

static Bytes request(uint16_t seq, const std::vector<Op>& ops) {
  Bytes p;
  put16(p, seq);
  p.push_back(0x01);
  p.push_back(ops.size());
  for (const Op& o : ops) {
    p.push_back(o.code);
    p.push_back(0);
    put16(p, o.addr);
    put32(p, o.data);
  }
  return ethernet(BOARD_MAC, 0x0800, ipv4(17, udp(HOST_PORT, 23552, p)));
}

// BENCH
struct Frame { Bytes bytes; uint64_t start; };

struct Bench {
  Veth_top* top;
  uint64_t cycle = 0;

  // PHY receive side model
  std::deque<Bytes> rx_queue;
  Bytes rx_wire;
  size_t rx_pos = 0;
  int rx_gap = 0;
  int rx_error_next = -1;   // frame byte of the next frame sent with RX_ER
  int rx_error_at = -1;     // the same as a position on the wire
  uint64_t rx_last_end = 0;

  // PHY transmit side model
  Bytes tx_bytes;
  bool tx_active = false;
  uint64_t tx_start = 0;
  int tx_idle = 100;
  std::deque<Frame> tx_frames;
  uint8_t tx_low = 0;
  bool tx_ctl_low = false;

  // register slave (pages 1 and 15) and the page 8 answer
  std::map<uint16_t, uint32_t> slave_regs;
  std::map<uint16_t, int> slave_writes;
  int slave_delay = -1;
  bool slave_ack = false, slave_err = false;
  uint32_t slave_rdata = 0;

  // event source
  uint32_t event_number = 0, event_word = 0, events_to_send = 0;
  std::vector<uint32_t> event_lengths;

  // MDIO PHY model
  int mdc_last = 0, mdio_bits = 0;
  uint64_t mdio_shift = 0;
  uint16_t mdio_phy_value = 0xBEEF;
  int mdio_read_bit = -1;

  explicit Bench(Veth_top* t) : top(t) {}

  uint32_t event_length(uint32_t n) { return n == 3 ? 400 : 20 + (n * 7) % 23; }

  void drive_inputs() {
    // register bus answers, ORed like the decoder
    top->reg_ack = slave_ack | top->page_ack;
    top->reg_err = (slave_ack & slave_err) | top->page_err;
    top->reg_rdata = (slave_ack ? slave_rdata : 0) | top->page_rdata;

    // event stream
    top->evt_valid = events_to_send > 0;
    uint32_t length = event_length(event_number);
    top->evt_data = (event_number << 16) | event_word;
    top->evt_last = event_word == length - 1;
  }

  void tick() {
    drive_inputs();
    top->eval();
    bool event_fire = top->evt_valid && top->evt_ready;

    // rising edge of clk_eth
    top->clk_eth = 1;
    top->eval();
    cycle++;

    if (event_fire) {
      uint32_t length = event_length(event_number);
      if (++event_word == length) {
        event_lengths.push_back(length);
        event_word = 0;
        event_number++;
        events_to_send--;
      }
    }

    // register slave, answering after a varying delay
    slave_ack = false;
    if (top->reg_req) {
      uint16_t addr = top->reg_addr;
      if ((addr >> 12) == 0x1) slave_delay = 1 + addr % 5;
      else slave_delay = -1;
      if ((addr >> 12) == 0x1) {
        slave_err = addr == 0x1FFF;
        if (top->reg_wr && !slave_err) {
          slave_regs[addr] = top->reg_wdata;
          slave_writes[addr]++;
        }
        slave_rdata = slave_regs[addr];
      }
    } else if (slave_delay > 0 && --slave_delay == 0) {
      slave_ack = true;
      slave_delay = -1;
    }

    // clk_eth90 and clk_rx rise
    top->clk_eth90 = 1;
    top->clk_rx = 1;
    top->eval();
    tx_low = top->rgmii_txd;
    tx_ctl_low = top->rgmii_tx_ctl;

    // falling edge of clk_eth, high nibble of the receive byte
    top->clk_eth = 0;
    rx_drive(true);
    top->eval();

    top->clk_eth90 = 0;
    top->clk_rx = 0;
    top->eval();
    tx_capture(tx_low | (top->rgmii_txd << 4), tx_ctl_low);
    mdio_model();

    rx_advance();
    rx_drive(false);
    top->eval();
  }

  // RECEIVE: one byte per clk_rx cycle, at least 12 idle bytes between frames
  void rx_drive(bool high) {
    bool active = rx_pos < rx_wire.size();
    uint8_t b = active ? rx_wire[rx_pos] : 0;
    top->rgmii_rxd = high ? b >> 4 : b & 0xF;
    // RX_ER is RX_DV xor the control line on the falling edge
    top->rgmii_rx_ctl = active && !(high && (int)rx_pos == rx_error_at);
  }

  // The frame's first preamble byte goes out on the next clk_rx cycle, with no gap before it.
  void rx_start_now(const Bytes& f) {
    rx_wire.assign(7, 0x55);
    rx_wire.push_back(0xD5);
    rx_wire.insert(rx_wire.end(), f.begin(), f.end());
    rx_pos = 0;
    rx_drive(false);
    top->eval();
  }

  void rx_advance() {
    if (rx_pos < rx_wire.size()) {
      if (++rx_pos == rx_wire.size()) { rx_gap = 12; rx_last_end = cycle; }
      return;
    }
    if (rx_gap > 0) { rx_gap--; return; }
    if (!rx_queue.empty()) {
      Bytes f = rx_queue.front();
      rx_queue.pop_front();
      rx_wire.assign(7, 0x55);
      rx_wire.push_back(0xD5);
      rx_wire.insert(rx_wire.end(), f.begin(), f.end());
      rx_pos = 0;
      rx_error_at = rx_error_next < 0 ? -1 : rx_error_next + 8;
      rx_error_next = -1;
    }
  }

  // TRANSMIT: preamble, check sequence and gap checked on every frame
  void tx_capture(uint8_t b, bool en) {
    if (en) {
      if (!tx_active) {
        CHECK(tx_idle >= 12, "inter-frame gap of %d bytes", tx_idle);
        tx_active = true;
        tx_bytes.clear();
        tx_start = cycle;
      }
      tx_bytes.push_back(b);
      tx_idle = 0;
      return;
    }
    tx_idle++;
    if (!tx_active) return;
    tx_active = false;
    bool preamble = tx_bytes.size() > 8;
    for (int i = 0; i < 7 && preamble; i++) preamble = tx_bytes[i] == 0x55;
    CHECK(preamble && tx_bytes[7] == 0xD5, "preamble or SFD");
    Bytes f(tx_bytes.begin() + 8, tx_bytes.end());
    CHECK(f.size() >= 64, "frame of %zu bytes below the minimum", f.size());
    uint32_t fcs = crc32(f.data(), f.size() - 4);
    uint32_t sent = f[f.size() - 4] | f[f.size() - 3] << 8 | f[f.size() - 2] << 16 | (uint32_t)f[f.size() - 1] << 24;
    CHECK(fcs == sent, "frame check sequence %08x, expected %08x", sent, fcs);
    f.resize(f.size() - 4);
    tx_frames.push_back({f, tx_start});
  }

  // MDIO: answers a read of any register with mdio_phy_value
  void mdio_model() {
    int mdc = top->mdc;
    if (mdc && !mdc_last) {
      int bit = top->mdio_oe ? top->mdio_out : 1;
      mdio_shift = (mdio_shift << 1) | bit;
      mdio_bits++;
      // start and read opcode after the preamble
      if (mdio_read_bit < 0 && (mdio_shift & 0xF) == 0x6 && ((mdio_shift >> 4) & 0xFFFFFFFF) == 0xFFFFFFFF)
        mdio_read_bit = 0;
      else if (mdio_read_bit >= 0)
        mdio_read_bit++;
    }
    if (!mdc && mdc_last && mdio_read_bit >= 11 && mdio_read_bit < 28) {
      int k = mdio_read_bit - 11;   // 0 is the turnaround zero, then data MSB first
      top->mdio_in = k == 0 ? 0 : (mdio_phy_value >> (16 - k)) & 1;
      if (mdio_read_bit == 27) mdio_read_bit = -1;
    }
    mdc_last = mdc;
  }

  void run(int cycles) { for (int i = 0; i < cycles; i++) tick(); }

  // wait until the receive queue is empty and the board has been quiet for a while
  void settle(int quiet = 3000) {
    while (!rx_queue.empty() || rx_pos < rx_wire.size()) tick();
    run(quiet);
  }

  std::vector<Frame> take_frames(uint16_t udp_port_filter = 0) {
    std::vector<Frame> out;
    std::deque<Frame> keep;
    for (auto& f : tx_frames) {
      bool is_event = f.bytes.size() >= 42 && get16(f.bytes, 12) == 0x0800 && f.bytes[23] == 17 &&
                      get16(f.bytes, 34) == 23553;
      if ((udp_port_filter == 23553) == is_event) out.push_back(f);
      else keep.push_back(f);
    }
    tx_frames = keep;
    return out;
  }
};

// CHECKS OF BOARD FRAMES
static void check_ipv4(const Bytes& f, uint8_t protocol, uint16_t dst_port) {
  CHECK(f.size() >= 42, "short frame");
  CHECK(std::equal(f.begin(), f.begin() + 6, HOST_MAC), "destination MAC");
  CHECK(std::equal(f.begin() + 6, f.begin() + 12, BOARD_MAC), "source MAC");
  CHECK(get16(f, 12) == 0x0800 && f[14] == 0x45, "IPv4 header");
  CHECK(ones_sum(&f[14], 20) == 0xFFFF, "IPv4 header checksum");
  CHECK(f[23] == protocol, "protocol %d", f[23]);
  CHECK(get32(f, 26) == BOARD_IP && get32(f, 30) == HOST_IP, "IP addresses");
  if (protocol == 17) {
    CHECK(get16(f, 36) == dst_port, "UDP destination port %d", get16(f, 36));
    CHECK(get16(f, 38) == get16(f, 16) - 20, "UDP length");
  }
}

static Bytes udp_payload(const Bytes& f) {
  size_t length = get16(f, 38) - 8;
  return Bytes(f.begin() + 42, f.begin() + 42 + length);
}

struct Reply { uint16_t seq; uint8_t flags; std::vector<Op> ops; std::vector<uint8_t> status; uint16_t last; };

static Reply parse_reply(const Bytes& f) {
  check_ipv4(f, 17, HOST_PORT);
  CHECK(get16(f, 34) == 23552, "source port");
  Bytes p = udp_payload(f);
  Reply r;
  r.seq = get16(p, 0);
  r.flags = p[2];
  r.last = 0;
  if (r.flags & 0x80) {
    r.last = get16(p, 4);
    return r;
  }
  for (int i = 0; i < p[3]; i++) {
    r.ops.push_back({p[4 + 8 * i], get16(p, 6 + 8 * i), get32(p, 8 + 8 * i)});
    r.status.push_back(p[5 + 8 * i]);
  }
  return r;
}

static Reply exchange(Bench& b, uint16_t seq, const std::vector<Op>& ops, Bytes* raw = nullptr) {
  b.rx_queue.push_back(request(seq, ops));
  b.settle();
  auto frames = b.take_frames();
  CHECK(frames.size() == 1, "one reply to request %d, got %zu", seq, frames.size());
  if (frames.empty()) return Reply{0, 0, {}, {}, 0};
  if (raw) *raw = udp_payload(frames[0].bytes);
  return parse_reply(frames[0].bytes);
}

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  Veth_top* top = new Veth_top;
  Bench b(top);

  top->rst_eth = 7;  // every copy
  top->mdio_in = 1;
  b.run(10);
  top->rst_eth = 0;
  b.run(200);
  CHECK(top->phy_reset_n == 1, "PHY reset released");

  // ARP REQUEST FOR OUR ADDRESS AND FOR ANOTHER
  {
    const uint8_t broadcast[6] = {0xFF, 0xFF, 0xFF, 0xFF, 0xFF, 0xFF};
    for (uint32_t target : {BOARD_IP, BOARD_IP + 1}) {
      Bytes a;
      put16(a, 1); put16(a, 0x0800); a.push_back(6); a.push_back(4); put16(a, 1);
      a.insert(a.end(), HOST_MAC, HOST_MAC + 6); put32(a, HOST_IP);
      for (int i = 0; i < 6; i++) a.push_back(0);
      put32(a, target);
      b.rx_queue.push_back(ethernet(broadcast, 0x0806, a));
    }
    b.settle();
    auto frames = b.take_frames();
    CHECK(frames.size() == 1, "ARP replies: %zu", frames.size());
    if (frames.size() == 1) {
      const Bytes& f = frames[0].bytes;
      CHECK(get16(f, 12) == 0x0806 && get16(f, 20) == 2, "ARP reply opcode");
      CHECK(std::equal(f.begin() + 22, f.begin() + 28, BOARD_MAC) && get32(f, 28) == BOARD_IP, "ARP sender");
      CHECK(std::equal(f.begin() + 32, f.begin() + 38, HOST_MAC) && get32(f, 38) == HOST_IP, "ARP target");
    }
    printf("arp: done\n");
  }

  // ICMP ECHO
  {
    Bytes icmp = {8, 0, 0, 0, 0x12, 0x34, 0x00, 0x07};
    for (int i = 0; i < 56; i++) icmp.push_back(i * 3);
    uint16_t sum = ~ones_sum(icmp.data(), icmp.size());
    icmp[2] = sum >> 8;
    icmp[3] = sum & 0xFF;
    b.rx_queue.push_back(ethernet(BOARD_MAC, 0x0800, ipv4(1, icmp)));
    b.settle();
    auto frames = b.take_frames();
    CHECK(frames.size() == 1, "ICMP replies: %zu", frames.size());
    if (frames.size() == 1) {
      const Bytes& f = frames[0].bytes;
      check_ipv4(f, 1, 0);
      CHECK(f[34] == 0 && f[35] == 0, "echo reply type");
      CHECK(ones_sum(&f[34], get16(f, 16) - 20) == 0xFFFF, "ICMP checksum %04x %04x %04x", get16(f, 36), ones_sum(&f[34], get16(f, 16) - 20), sum);
      CHECK(std::equal(icmp.begin() + 4, icmp.end(), f.begin() + 38), "echo data");
    }
    printf("icmp: done\n");
  }

  // FRAME WITH A BAD CHECK SEQUENCE AND ONE WITH A BAD IP CHECKSUM
  {
    Bytes bad = request(100, {{1, 0x1010, 0xDEAD}});
    bad[bad.size() - 1] ^= 0x01;
    b.rx_queue.push_back(bad);
    Bytes bad_ip = request(101, {{1, 0x1011, 0xDEAD}});
    bad_ip[24] ^= 0x40;
    uint32_t fcs = crc32(bad_ip.data(), bad_ip.size() - 4);
    for (int k = 0; k < 4; k++) bad_ip[bad_ip.size() - 4 + k] = fcs >> (8 * k);
    b.rx_queue.push_back(bad_ip);
    b.settle();
    CHECK(b.take_frames().empty(), "no reply to a damaged frame");
    CHECK(b.slave_writes.count(0x1010) == 0 && b.slave_writes.count(0x1011) == 0, "damaged request executed");
    printf("damaged frames: done\n");
  }

  // REGISTER REQUEST, THEN ITS DUPLICATE
  Bytes first;
  {
    std::vector<Op> ops = {{1, 0x1000, 0x11111111}, {1, 0x1001, 0x22222222}, {0, 0x1000, 0}, {0, 0x8000, 0}};
    Reply r = exchange(b, 1, ops, &first);
    CHECK(r.seq == 1 && r.flags == 1 && r.ops.size() == 4, "reply header");
    if (r.ops.size() == 4) {
      CHECK(r.status[0] == 0 && r.status[1] == 0 && r.status[2] == 0 && r.status[3] == 0, "status");
      CHECK(r.ops[2].data == 0x11111111, "read back %08x", r.ops[2].data);
      CHECK(r.ops[3].data == 0x45540001, "page 8 identifier %08x", r.ops[3].data);
    }
    Bytes again;
    Reply d = exchange(b, 1, ops, &again);
    CHECK(again == first, "replayed reply differs from the kept one");
    CHECK(b.slave_writes[0x1000] == 1 && b.slave_writes[0x1001] == 1, "duplicate write applied again");
    printf("request and duplicate: done\n");
  }

  // LOST RESPONSE: the host drops the reply and sends the request again
  {
    b.rx_queue.push_back(request(2, {{1, 0x1002, 0x33333333}}));
    b.settle();
    CHECK(b.take_frames().size() == 1, "reply sent before the loss");
    Reply r = exchange(b, 2, {{1, 0x1002, 0x33333333}});
    CHECK(r.seq == 2 && r.status.size() == 1 && r.status[0] == 0, "replayed reply");
    CHECK(b.slave_writes[0x1002] == 1, "write applied %d times", b.slave_writes[0x1002]);
    printf("lost response: done\n");
  }

  // DELAYED DUPLICATE AFTER A NEWER REQUEST (the model's counterexample)
  {
    Reply r = exchange(b, 3, {{1, 0x1002, 0x44444444}});
    CHECK(r.seq == 3 && r.status.size() == 1, "request 3");
    Reply s = exchange(b, 2, {{1, 0x1002, 0x33333333}});
    CHECK(s.seq == 2 && (s.flags & 0x80) && s.last == 3, "stale answer, flags %02x last %d", s.flags, s.last);
    CHECK(b.slave_regs[0x1002] == 0x44444444 && b.slave_writes[0x1002] == 2, "stale request executed");
    printf("stale duplicate: done\n");
  }

  // ERROR, TIME-OUT AND UNKNOWN OPERATION
  {
    uint64_t start = b.cycle;
    Reply r = exchange(b, 4, {{0, 0x1FFF, 0}, {0, 0xF000, 0}, {7, 0x1003, 5}, {1, 0x8000, 1}});
    CHECK(r.status.size() == 4, "four statuses");
    if (r.status.size() == 4)
      CHECK(r.status[0] == 1 && r.status[1] == 2 && r.status[2] == 3 && r.status[3] == 1,
            "statuses %d %d %d %d", r.status[0], r.status[1], r.status[2], r.status[3]);
    CHECK(b.slave_writes.count(0x1003) == 0, "unknown operation executed");
    (void)start;
    printf("errors and time-out: done\n");
  }

  // BACK-TO-BACK REQUESTS
  {
    b.rx_queue.push_back(request(5, {{1, 0x1004, 5}}));
    b.rx_queue.push_back(request(6, {{1, 0x1004, 6}}));
    b.settle();
    auto frames = b.take_frames();
    CHECK(frames.size() == 2, "two replies, got %zu", frames.size());
    if (frames.size() == 2) {
      CHECK(parse_reply(frames[0].bytes).seq == 5 && parse_reply(frames[1].bytes).seq == 6, "reply order");
    }
    CHECK(b.slave_regs[0x1004] == 6 && b.slave_writes[0x1004] == 2, "back-to-back writes");
    printf("back-to-back: done\n");
  }

  // MDIO READ
  {
    Reply w = exchange(b, 7, {{1, 0x800B, (1u << 21) | (2u << 16)}});
    b.run(3000);
    Reply r = exchange(b, 8, {{0, 0x800B, 0}});
    CHECK(r.ops.size() == 1 && r.ops[0].data == 0xBEEF, "MDIO read %08x", r.ops.empty() ? 0 : r.ops[0].data);
    (void)w;
    printf("mdio: done\n");
  }

  // EVENT STREAM WITH A REGISTER REQUEST DURING IT
  {
    Reply r = exchange(b, 9, {{1, 0x8004, HOST_IP}, {1, 0x8005, HOST_PORT + 1},
                              {1, 0x8006, (HOST_MAC[0] << 8) | HOST_MAC[1]},
                              {1, 0x8007, (uint32_t)(HOST_MAC[2] << 24 | HOST_MAC[3] << 16 | HOST_MAC[4] << 8 | HOST_MAC[5])},
                              {1, 0x8008, 2000}, {1, 0x8009, 1472}, {1, 0x800A, 1}});
    CHECK(r.status.size() == 7, "event setup");
    b.events_to_send = 200;
    b.run(3000);
    b.rx_queue.push_back(request(10, {{0, 0x8011, 0}}));
    uint64_t sent = b.cycle;
    while (b.events_to_send > 0 && b.cycle < sent + 400000) b.tick();
    b.settle(6000);
    CHECK(b.events_to_send == 0, "event source stalled");

    auto replies = b.take_frames();
    CHECK(replies.size() == 1, "register reply during events");
    auto frames = b.take_frames(23553);
    if (replies.size() == 1) {
      uint64_t delay = replies[0].start - b.rx_last_end;
      (void)sent;
      printf("register reply %llu cycles after the request\n", (unsigned long long)delay);
      CHECK(delay < 1560 + 200, "register reply delayed by %llu cycles", (unsigned long long)delay);
    }

    uint32_t expect_event = 0, expect_seq = 0;
    bool truncated_seen = false;
    for (auto& fr : frames) {
      const Bytes& f = fr.bytes;
      CHECK(std::equal(f.begin(), f.begin() + 6, HOST_MAC), "event frame destination MAC");
      CHECK(ones_sum(&f[14], 20) == 0xFFFF, "event frame IP checksum");
      CHECK(get16(f, 36) == HOST_PORT + 1, "event port");
      Bytes p = udp_payload(f);
      CHECK(p.size() <= 1472, "payload %zu above the maximum", p.size());
      CHECK(p[0] == 1, "event frame version");
      uint32_t count = get16(p, 2);
      CHECK(get32(p, 4) == expect_seq, "frame sequence %u, expected %u", get32(p, 4), expect_seq);
      expect_seq++;
      size_t at = 8;
      for (uint32_t e = 0; e < count && at + 4 <= p.size(); e++) {
        uint32_t length_word = get32(p, at);
        uint32_t words = length_word & 0xFFFF;
        bool truncated = (length_word >> 16) & 1;
        at += 4;
        if (truncated) truncated_seen = true;
        CHECK(truncated || words == b.event_length(expect_event), "event %u length %u", expect_event, words);
        for (uint32_t i = 0; i < words && at + 4 <= p.size(); i++, at += 4)
          CHECK(get32(p, at) == ((expect_event << 16) | i), "event %u word %u = %08x", expect_event, i, get32(p, at));
        expect_event++;
      }
      CHECK(at == p.size(), "frame length %zu against %zu", p.size(), at);
    }
    CHECK(expect_event == 200, "events received %u of 200", expect_event);
    CHECK(truncated_seen, "the long event was not marked truncated");
    printf("events: %zu frames, %u events\n", frames.size(), expect_event);
  }

  // SIX REQUESTS WHILE THE FIRST IS STILL EXECUTING: four fit the receive queue, two are dropped
  {
    std::vector<Op> slow(20, Op{0, 0xF000, 0});
    for (uint16_t seq = 20; seq < 26; seq++) b.rx_queue.push_back(request(seq, slow));
    b.settle(20000);
    auto frames = b.take_frames();
    CHECK(frames.size() == 4, "replies to a burst: %zu", frames.size());
    for (size_t i = 0; i < frames.size(); i++) {
      Reply r = parse_reply(frames[i].bytes);
      CHECK(r.seq == 20 + i && r.status.size() == 20 && r.status[19] == 2, "burst reply %zu", i);
    }
    printf("burst: done\n");
  }

  // COUNTERS
  {
    Reply r = exchange(b, 26, {{0, 0x8010, 0}, {0, 0x8012, 0}, {0, 0x8014, 0}, {0, 0x8015, 0}, {0, 0x8016, 0},
                               {0, 0x8018, 0}, {0, 0x8019, 0}, {0, 0x8013, 0}});
    if (r.ops.size() == 8) {
      printf("counters: in %u fcs %u requests %u replays %u stale %u events %u truncated %u dropped %u\n",
             r.ops[0].data, r.ops[1].data, r.ops[2].data, r.ops[3].data, r.ops[4].data, r.ops[5].data,
             r.ops[6].data, r.ops[7].data);
      CHECK(r.ops[1].data == 1, "FCS errors");
      CHECK(r.ops[7].data == 2, "dropped frames");
      CHECK(r.ops[3].data == 2, "replays");
      CHECK(r.ops[4].data == 1, "stale requests");
      CHECK(r.ops[5].data == 200 && r.ops[6].data == 1, "event counters");
    } else
      CHECK(false, "counter read");
  }

  // FRAME LENGTH AND RECEIVE ERROR
  // A request padded after its IP datagram to 1,518 bytes with its FCS is answered. Padded to 1,519
  // or 1,604 bytes, or sent with RX_ER on one byte, it is discarded and counted as an FCS error.
  {
    uint16_t seq = 30;
    auto fcs_errors = [&]() -> uint32_t {
      Reply r = exchange(b, seq++, {{0, 0x8012, 0}});
      return r.ops.size() == 1 ? r.ops[0].data : 0xFFFFFFFF;
    };
    auto padded = [](Bytes f, size_t length) {
      f.resize(f.size() - 4);
      while (f.size() < length - 4) f.push_back(0xA5);
      uint32_t fcs = crc32(f.data(), f.size());
      for (int k = 0; k < 4; k++) f.push_back(fcs >> (8 * k));
      return f;
    };
    struct Case { const char* name; size_t length; int error_byte; bool answered; };
    const Case cases[] = {{"1518-byte request", 1518, -1, true},
                          {"1519-byte request", 1519, -1, false},
                          {"1604-byte request", 1604, -1, false},
                          {"request with RX_ER on byte 30", 0, 30, false}};
    for (const Case& c : cases) {
      uint32_t before = fcs_errors();
      uint16_t address = 0x1020 + seq;
      Bytes f = request(seq, {{1, address, 0x5A5A0000u | seq}});
      seq++;
      if (c.length) f = padded(f, c.length);
      b.rx_error_next = c.error_byte;
      b.rx_queue.push_back(f);
      b.settle();
      auto frames = b.take_frames();
      bool executed = b.slave_writes.count(address) != 0;
      uint32_t after = fcs_errors();
      if (c.answered) {
        CHECK(frames.size() == 1 && executed, "%s: %zu replies, executed %d, expected an answer", c.name, frames.size(), executed);
        CHECK(after == before, "%s: FCS_ERRORS from %u to %u, expected no count", c.name, before, after);
      } else {
        CHECK(frames.empty() && !executed, "%s: %zu replies, executed %d, expected to be discarded", c.name, frames.size(), executed);
        CHECK(after == before + 1, "%s: FCS_ERRORS from %u to %u, expected one more", c.name, before, after);
      }
      printf("%s: FCS_ERRORS %u to %u, %zu replies\n", c.name, before, after, frames.size());
    }
  }

  // RECEIVE RESET
  // The page 0 reset lasts 1,000 clk_eth cycles. One cuts a request short, and the others end as a
  // request starts in each clk_rx cycle from 12 before to 3 after the first one out of reset. Every
  // request that starts out of reset must be answered, and an earlier one is answered in full or
  // not at all.
  {
    const int RX_RESET_CYCLES = 1000;
    auto counter = [&](uint16_t address, uint16_t seq) {
      Reply r = exchange(b, seq, {{0, address, 0}});
      return r.ops.size() == 1 ? r.ops[0].data : 0xFFFFFFFFu;
    };
    uint32_t fcs_before = counter(0x8012, 140);

    std::vector<Op> slow(60, Op{1, 0x1009, 141});
    b.rx_start_now(request(141, slow));
    b.run(200);
    top->rx_reset = 1;
    b.run(RX_RESET_CYCLES);
    top->rx_reset = 0;
    b.settle();
    CHECK(b.take_frames().empty() && b.slave_writes.count(0x1009) == 0, "request cut by the receive reset answered");
    uint32_t fcs_after = counter(0x8012, 142);
    CHECK(fcs_after == fcs_before + 1, "FCS errors %u after %u, one frame cut by the receive reset", fcs_after, fcs_before);

    // cycles from the end of rx_reset to the first clk_rx cycle out of reset
    top->rx_reset = 1;
    b.run(RX_RESET_CYCLES);
    top->rx_reset = 0;
    int release = 0;
    while (top->rst_rx && release < 20) { b.tick(); release++; }
    CHECK(!top->rst_rx, "receive reset not released");
    b.settle();

    int answered_early = 0;
    for (int offset = -12; offset <= 3; offset++) {
      uint16_t seq = 200 + offset;
      uint16_t address = 0x1100 + 16 + offset;
      Bytes f = request(seq, {{1, address, seq}, {0, address, 0}});
      int start = RX_RESET_CYCLES + release + offset;
      top->rx_reset = 1;
      for (int i = 0; i < RX_RESET_CYCLES + release + 4; i++) {
        if (i == start) b.rx_start_now(f);
        if (i == RX_RESET_CYCLES) top->rx_reset = 0;
        if (i == RX_RESET_CYCLES + release - 1)
          CHECK(top->rst_rx, "receive reset released early (offset %d)", offset);
        b.tick();
        if (i == RX_RESET_CYCLES + release - 1)
          CHECK(!top->rst_rx, "receive reset not released in its cycle (offset %d)", offset);
      }
      b.settle();
      auto frames = b.take_frames();
      int writes = b.slave_writes.count(address) ? b.slave_writes[address] : 0;
      if (frames.size() == 1) {
        Reply r = parse_reply(frames[0].bytes);
        CHECK(r.seq == seq && r.status.size() == 2 && r.status[0] == 0 && r.status[1] == 0 && r.ops[1].data == seq,
              "reply to the request at offset %d", offset);
        CHECK(writes == 1, "request at offset %d answered with %d writes", offset, writes);
        if (offset < 0) answered_early++;
      } else {
        CHECK(frames.empty() && writes == 0, "request at offset %d: %zu replies, %d writes", offset, frames.size(), writes);
        CHECK(offset < 0, "request in clk_rx cycle %d out of the receive reset not answered", offset);
      }
    }
    printf("receive reset: released %d cycles after rx_reset, %d of 12 earlier requests answered\n", release, answered_early);
    Reply r = exchange(b, 210, {{0, 0x8000, 0}});
    CHECK(r.ops.size() == 1 && r.ops[0].data == 0x45540001, "request after the receive resets");
  }

  printf("%s: %d failure(s)\n", failures ? "FAILED" : "PASSED", failures);
  delete top;
  return failures ? 1 : 0;
}
