#include <verilated.h>

#include "Verc_slice.h"
#include "Verc_slice___024root.h"

#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <map>
#include <random>
#include <set>
#include <string>
#include <vector>

#ifndef BENCH_LANES
#error "BENCH_LANES must be given by the Makefile"
#endif

static const int LANES = BENCH_LANES;

static const int REQ_CREDITS = 4;
static const int MISS_QUEUE_DEPTH = 2;
static const int FILL_BEATS = 6;
static const int SWEEP_CYCLES = 256;

static uint64_t splitmix(uint64_t x) {
  x += 0x9E3779B97F4A7C15ull;
  x = (x ^ (x >> 30)) * 0xBF58476D1CE4E5B9ull;
  x = (x ^ (x >> 27)) * 0x94D049BB133111EBull;
  return x ^ (x >> 31);
}

// Byte k (0..31) of the 32-byte beat at row address beat_addr (address bits 47:5).
static uint8_t mem_byte(uint64_t beat_addr, int k) {
  return (uint8_t)(splitmix(beat_addr * 4 + (uint64_t)(k / 8)) >> (8 * (k % 8)));
}

static int row_beats(int length) { return length == 0 ? 1 : (length == 3 ? 3 : 2); }
static int row_elements(bool wide, int length) { return 16 * (length + 1) * (wide ? 1 : 2); }

struct Row {
  uint32_t hash;  // hash bits 31:3: set in 7:0, way tag in 28:8
  bool wide;
  int length;
  uint64_t addr;
};

static uint32_t make_hash(uint32_t set, uint32_t way_tag) { return (way_tag << 8) | (set & 0xff); }

static Row make_row(uint32_t hash, bool wide, int length) {
  Row r;
  r.hash = hash & 0x1fffffff;
  r.wide = wide;
  r.length = length;
  r.addr = (splitmix(hash) & 0x3ffffffffffull) & ~0x3ull;  // 43 bits, room for three beats
  return r;
}

static uint8_t row_byte(const Row& r, int k) { return mem_byte(r.addr + (uint64_t)(k / 32), k % 32); }

static uint32_t bf16_daz_bits(uint16_t x) {
  uint32_t f = (uint32_t)x << 16;
  if (((x >> 7) & 0xff) == 0) f &= 0x80000000u;
  return f;
}

static uint32_t dequant_reference(uint8_t v, uint16_t s, uint16_t b) {
  uint32_t sb = bf16_daz_bits(s);
  uint32_t bb = bf16_daz_bits(b);
  float sf;
  float bfv;
  std::memcpy(&sf, &sb, 4);
  std::memcpy(&bfv, &bb, 4);
  if (std::isnan(sf) || std::isnan(bfv)) return 0x7FC00000u;
  // Product and sum in double: the product is exact, and operands of at most 16 significant bits
  // keep the double sum away from FP32 rounding midpoints, so one rounding to float is exact.
  double p = (double)v * (double)sf;
  if (std::isnan(p)) return 0x7FC00000u;
  double r = p + (double)bfv;
  if (std::isnan(r)) return 0x7FC00000u;
  float f = (float)r;
  uint32_t u;
  std::memcpy(&u, &f, 4);
  if ((u & 0x7f800000u) == 0) u &= 0x80000000u;
  return u;
}

static uint32_t expected_element(const Row& r, int e) {
  int value_bytes = 16 * (r.length + 1);
  uint8_t v;
  if (r.wide) {
    v = row_byte(r, e);
  } else {
    uint8_t byte = row_byte(r, e / 2);
    v = (e & 1) ? (byte >> 4) : (byte & 0xf);
  }
  uint16_t s = (uint16_t)(row_byte(r, value_bytes) | (row_byte(r, value_bytes + 1) << 8));
  uint16_t b = (uint16_t)(row_byte(r, value_bytes + 2) | (row_byte(r, value_bytes + 3) << 8));
#ifdef REAL_LANE
  return dequant_reference(v, s, b);
#else
  return ((uint32_t)v << 24) | ((uint32_t)(s & 0xfff) << 12) | (uint32_t)(b & 0xfff);
#endif
}

struct Lookup {
  Row row;
  bool disabled;
  int port;
  int tag;
  uint64_t sent;
};

struct MissRequest {
  uint64_t addr;
  int beats;
  uint64_t time;
};

struct Read {
  uint64_t addr;
  int beats;
  int next;
  uint64_t ready;
  bool error_row;
};

class Bench {
 public:
  VerilatedContext* context;
  Verc_slice* dut;
  std::mt19937_64 rng;
  uint64_t cycle = 0;
  int failures = 0;
  std::string test_name;

  // Settings of the top and memory model
  double rsp_ready_probability = 1.0;
  int ar_delay = 2;
  int memory_latency_min = 20;
  int memory_latency_max = 20;
  double fill_error_probability = 0.0;
  std::set<uint64_t> error_once;  // beat addresses that fail on their next fetch
  bool raw_reset = false;         // rst_n pin low
  int reset_release_age = 0;      // cycles since rst_n rose

  // Request ports
  std::deque<Lookup> pending[2];
  int credits[2] = {REQ_CREDITS, REQ_CREDITS};
  std::map<int, Lookup> outstanding;
  int next_tag[2] = {0, 0};

  // Miss and fill path
  std::deque<MissRequest> miss_queue;
  std::deque<Read> reads;
  int miss_credits_owed = 0;
  int fill_credits = FILL_BEATS;
  std::map<uint64_t, Row> rows_by_addr;
  std::map<uint64_t, int> in_flight;          // row address -> miss requests not fully filled
  std::map<uint64_t, uint64_t> error_filled;  // row address -> cycle of its last errored fill

  // Response assembly
  bool in_row = false;
  int row_port = 0;
  int row_tag = 0;
  std::vector<uint32_t> row_data;
  std::vector<uint32_t> row_keep;

  // Counters
  uint64_t stat_hits = 0;
  uint64_t stat_misses = 0;
  uint64_t misses_sent = 0;
  uint64_t beats_delivered = 0;
  uint64_t answered = 0;
  uint64_t error_answers = 0;
  uint64_t port_lookups_answered = 0;  // not disabled
  uint64_t last_miss_cycle = 0;
  uint64_t last_fill_cycle = 0;
  std::vector<uint64_t> answer_cycles;  // per answered lookup, in order
  std::map<int, uint64_t> answer_cycle_by_key;
  int max_park = 0;
  uint64_t parks = 0;
  uint64_t merges = 0;
  uint64_t allocations = 0;
  uint64_t replays = 0;
  uint64_t releases = 0;
  uint64_t installs = 0;
  uint64_t retires = 0;
  int first_rsp_latency = -1;
  uint64_t beats_taken = 0;
  uint64_t first_beat_cycle = 0;
  uint64_t last_beat_cycle = 0;
  bool reset_seen = false;
  std::set<int> written;  // lookups whose row was written at S2

  Bench(int argc, char** argv, uint64_t seed) : rng(seed) {
    context = new VerilatedContext;
    context->commandArgs(argc, argv);
    dut = new Verc_slice{context};
    dut->clk = 0;
    dut->rst_n = 0;
    dut->scan_en = 0;
    dut->test_mode = 0;
    dut->scan_in = 0;
    clear_inputs();
    dut->eval();
  }

  ~Bench() {
    dut->final();
    delete dut;
    delete context;
  }

  void fail(const char* format, const std::string& detail = "") {
    failures++;
    if (failures <= 20) {
      std::printf("FAIL %s cycle %llu: %s %s\n", test_name.c_str(), (unsigned long long)cycle, format,
                  detail.c_str());
    }
  }

  void clear_inputs() {
    dut->req0_valid = 0;
    dut->req1_valid = 0;
    dut->req0_spare = 0;
    dut->rsp_ready = 0;
    dut->miss_credit = 0;
    dut->fill_valid = 0;
    dut->fill_error = 0;
    dut->flush_start = 0;
  }

  bool rand_bool(double p) { return std::uniform_real_distribution<double>(0.0, 1.0)(rng) < p; }
  int rand_int(int lo, int hi) { return std::uniform_int_distribution<int>(lo, hi)(rng); }

  // Synchronized reset as seen by the slice logic.
  bool slice_in_reset() { return rootp()->erc_slice__DOT__reset_n == 0; }
  Verc_slice___024root* rootp() { return dut->rootp; }

  void lookup(const Row& r, int port, bool disabled = false) {
    Lookup l;
    l.row = r;
    l.disabled = disabled;
    l.port = port;
    l.tag = -1;
    l.sent = 0;
    pending[port].push_back(l);
    rows_by_addr[r.addr] = r;
  }

  // TOP MODEL, ONE CYCLE
  void step(bool flush = false) {
    clear_inputs();
    // The top leaves reset through its own synchronizer, on the same edge as the slice.
    bool top_active = !raw_reset && !slice_in_reset();

    // Registered pulses from the slice
    if (top_active) {
      if (dut->req0_credit) credits[0]++;
      if (dut->req1_credit) credits[1]++;
      if (dut->stat_hit) stat_hits++;
      if (dut->stat_miss) stat_misses++;
      fill_credits += dut->fill_credit;
      if (dut->miss_valid) accept_miss();
    }
    if (slice_in_reset() || raw_reset) {
      check_gated_outputs();
    }
    sample_internal();

    // Response channel
    if (top_active) {
      dut->rsp_ready = rand_bool(rsp_ready_probability) ? 1 : 0;
      if (dut->rsp_valid && dut->rsp_ready) take_beat();
    }

    if (top_active) {
      // Request ports
      for (int p = 0; p < 2; p++) {
        if (credits[p] > 0 && !pending[p].empty()) {
          Lookup l = pending[p].front();
          pending[p].pop_front();
          l.tag = allocate_tag(p);
          l.sent = cycle;
          outstanding[key(p, l.tag)] = l;
          credits[p]--;
          drive_request(p, l);
        }
      }

      // Miss queue at the top: an AR handshake after a delay returns the miss credit
      if (!miss_queue.empty() && cycle >= miss_queue.front().time + (uint64_t)ar_delay) {
        MissRequest m = miss_queue.front();
        miss_queue.pop_front();
        Read rd;
        rd.addr = m.addr;
        rd.beats = m.beats;
        rd.next = 0;
        rd.ready = cycle + (uint64_t)rand_int(memory_latency_min, memory_latency_max);
        rd.error_row = false;
        reads.push_back(rd);
        miss_credits_owed++;
      }
      if (miss_credits_owed > 0) {
        dut->miss_credit = 1;
        miss_credits_owed--;
      }

      // Fill beats in request order, one per cycle with a fill credit
      if (!reads.empty() && cycle >= reads.front().ready && fill_credits > 0) {
        Read& rd = reads.front();
        uint64_t beat_addr = rd.addr + (uint64_t)rd.next;
        for (int w = 0; w < 8; w++) {
          uint32_t word = 0;
          for (int k = 0; k < 4; k++) word |= (uint32_t)mem_byte(beat_addr, 4 * w + k) << (8 * k);
          dut->fill_data[w] = word;
        }
        bool error = rand_bool(fill_error_probability);
        if (error_once.count(beat_addr)) {
          error = true;
          error_once.erase(beat_addr);
        }
        dut->fill_valid = 1;
        dut->fill_error = error ? 1 : 0;
        if (error) rd.error_row = true;
        fill_credits--;
        beats_delivered++;
        last_fill_cycle = cycle;
        rd.next++;
        if (rd.next == rd.beats) {
          if (rd.error_row) error_filled[rd.addr] = cycle;
          if (--in_flight[rd.addr] == 0) in_flight.erase(rd.addr);
          reads.pop_front();
        }
      }
      if (flush) dut->flush_start = 1;
    }

    dut->rst_n = raw_reset ? 0 : 1;
    dut->clk = 0;
    dut->eval();
    dut->clk = 1;
    dut->eval();
    // The RTL is the slice before scan insertion, so every scan_out bit is low (doc/interface.rst,
    // Ports). The bench holds scan_en and test_mode low, so this is read in function mode only.
    if (dut->scan_out != 0) {
      char bits[16];
      std::snprintf(bits, sizeof bits, "%x", (unsigned)dut->scan_out);
      fail("scan_out before scan insertion, expected 0, is", bits);
    }
    cycle++;
    if (!raw_reset) reset_release_age++;
  }

  static int key(int port, int tag) { return port * 256 + tag; }

  int allocate_tag(int port) {
    for (int i = 0; i < 256; i++) {
      int t = (next_tag[port] + i) & 0xff;
      if (!outstanding.count(key(port, t))) {
        next_tag[port] = (t + 1) & 0xff;
        return t;
      }
    }
    std::printf("bench error: no free tag\n");
    std::exit(2);
  }

  void drive_request(int port, const Lookup& l) {
    if (port == 0) {
      dut->req0_valid = 1;
      dut->req0_hash = l.row.hash;
      dut->req0_tag = (uint8_t)l.tag;
      dut->req0_error = l.disabled;
      dut->req0_wide = l.row.wide;
      dut->req0_length = (uint8_t)l.row.length;
      dut->req0_addr = l.row.addr;
    } else {
      dut->req1_valid = 1;
      dut->req1_hash = l.row.hash;
      dut->req1_tag = (uint8_t)l.tag;
      dut->req1_error = l.disabled;
      dut->req1_wide = l.row.wide;
      dut->req1_length = (uint8_t)l.row.length;
      dut->req1_addr = l.row.addr;
    }
  }

  void accept_miss() {
    MissRequest m;
    m.addr = dut->miss_addr;
    m.beats = dut->miss_beats;
    m.time = cycle;
    misses_sent++;
    last_miss_cycle = cycle;
    if ((int)miss_queue.size() >= MISS_QUEUE_DEPTH) fail("miss request without a miss credit");
    auto it = rows_by_addr.find(m.addr);
    if (it == rows_by_addr.end()) {
      fail("miss request for an unknown address");
    } else if (row_beats(it->second.length) != m.beats) {
      fail("miss request beat count wrong");
    }
    if (in_flight.count(m.addr)) fail("row fetched twice while in flight");
    in_flight[m.addr]++;
    miss_queue.push_back(m);
  }

  void take_beat() {
    if (beats_taken++ == 0) first_beat_cycle = cycle;
    last_beat_cycle = cycle;
    int port = dut->rsp_port;
    int tag = dut->rsp_tag;
    if (!in_row) {
      in_row = true;
      row_port = port;
      row_tag = tag;
      row_data.clear();
      row_keep.clear();
    } else if (port != row_port || tag != row_tag) {
      fail("rows interleaved on the response channel");
    }
    auto it = outstanding.find(key(port, tag));
    if (it == outstanding.end()) {
      fail("response for no outstanding lookup");
      in_row = !dut->rsp_last;
      return;
    }
    if (first_rsp_latency < 0) first_rsp_latency = (int)(cycle - it->second.sent);
    if (dut->rsp_err) {
      if (!dut->rsp_last || dut->rsp_keep != 0) fail("error beat without last or with keep");
      if (!row_data.empty()) fail("error beat inside a row");
      const Lookup& l = it->second;
      bool allowed = l.disabled;
      auto e = error_filled.find(l.row.addr);
      if (e != error_filled.end() && e->second >= l.sent) allowed = true;
      if (!allowed) fail("unexpected error beat");
      error_answers++;
      finish_lookup(it);
      in_row = false;
      return;
    }
    for (int j = 0; j < LANES; j++) {
      row_data.push_back(dut->rsp_data[j]);
      row_keep.push_back((dut->rsp_keep >> j) & 1);
    }
    if (dut->rsp_last) {
      check_row(it->second);
      finish_lookup(it);
      in_row = false;
    }
  }

  void check_row(const Lookup& l) {
    if (l.disabled) {
      fail("data row for a disabled table");
      return;
    }
    int elements = row_elements(l.row.wide, l.row.length);
    int beats = (elements + LANES - 1) / LANES;
    if ((int)row_data.size() != beats * LANES) {
      fail("row beat count wrong");
      return;
    }
    int bad = 0;
    for (int e = 0; e < beats * LANES; e++) {
      bool keep_expected = e < elements;
      if ((bool)row_keep[e] != keep_expected) {
        fail("keep wrong");
        return;
      }
      if (keep_expected && row_data[e] != expected_element(l.row, e)) bad++;
    }
    if (bad) {
      char text[160];
      std::snprintf(text, sizeof text, "hash %07x wide %d length %d: %d of %d elements wrong (first %08x vs %08x)",
                    l.row.hash, l.row.wide, l.row.length, bad, elements, row_data[0], expected_element(l.row, 0));
      fail("row data wrong", text);
    }
  }

  void finish_lookup(std::map<int, Lookup>::iterator it) {
    written.erase(it->first);
    answered++;
    if (!it->second.disabled) port_lookups_answered++;
    answer_cycles.push_back(cycle);
    answer_cycle_by_key[it->first] = cycle;
    outstanding.erase(it);
  }

  void check_gated_outputs() {
    if (!slice_in_reset()) return;
    if (dut->req0_credit || dut->req1_credit) fail("credit while in reset");
    if (dut->miss_valid) fail("miss_valid while in reset");
    if (dut->fill_credit) fail("fill_credit while in reset");
    if (dut->rsp_valid) fail("rsp_valid while in reset");
  }

  void sample_internal() {
    auto* r = rootp();
    if (slice_in_reset()) {
      reset_seen = true;
      return;
    }
    if (!reset_seen) return;
    int park = r->erc_slice__DOT__u_control__DOT__park_count;
    if (park > max_park) max_park = park;
    if (park > 4) fail("parking queue over its depth");
    if (r->erc_slice__DOT__u_control__DOT__u_arbiter__DOT__row_slots > 4) fail("row slot count over depth");
    if (r->erc_slice__DOT__u_control__DOT__park) parks++;
    if (r->erc_slice__DOT__u_control__DOT__merge) merges++;
    if (r->erc_slice__DOT__u_control__DOT__allocate) allocations++;
    if (r->erc_slice__DOT__u_control__DOT__replay_grant) replays++;
    if (r->erc_slice__DOT__u_control__DOT__release_parked) releases++;
    if (r->erc_slice__DOT__u_control__DOT__install_write) installs++;
    if (r->erc_slice__DOT__u_control__DOT__retire) retires++;

    // Rows written at S2 have left the control; idle means no other lookup is held there.
    if (r->erc_slice__DOT__s2_write) {
      written.insert(key(r->erc_slice__DOT__s2_port, r->erc_slice__DOT__s2_tag));
    }
    if (dut->idle) {
      for (auto& o : outstanding) {
        if (o.second.sent + 2 <= cycle && !written.count(o.first)) {
          fail("idle while a lookup is held in the control");
          break;
        }
      }
    }
  }

  // SEQUENCES
  void reset(int cycles = 8) {
    raw_reset = true;
    for (int i = 0; i < cycles; i++) step();
    drop_traffic();
    raw_reset = false;
    reset_release_age = 0;
  }

  void drop_traffic() {
    pending[0].clear();
    pending[1].clear();
    outstanding.clear();
    credits[0] = credits[1] = REQ_CREDITS;
    miss_queue.clear();
    reads.clear();
    miss_credits_owed = 0;
    fill_credits = FILL_BEATS;
    in_flight.clear();
    written.clear();
    in_row = false;
  }

  bool quiet() {
    return pending[0].empty() && pending[1].empty() && outstanding.empty() && miss_queue.empty() &&
           reads.empty();
  }

  void run(int cycles) {
    for (int i = 0; i < cycles; i++) step();
  }

  bool drain(int timeout = 20000) {
    int n = 0;
    while (!(quiet() && dut->idle && !dut->sweeping)) {
      step();
      if (++n > timeout) {
        char text[160];
        std::snprintf(text, sizeof text, "pending %zu/%zu outstanding %zu reads %zu idle %d",
                      pending[0].size(), pending[1].size(), outstanding.size(), reads.size(), (int)dut->idle);
        fail("drain timeout", text);
        return false;
      }
    }
    run(4);
    return true;
  }

  void check_credits_home() {
    if (credits[0] != REQ_CREDITS || credits[1] != REQ_CREDITS) fail("request credits not returned");
    if (fill_credits != FILL_BEATS) fail("fill credits not returned");
    if (!dut->idle) fail("slice not idle");
    if (stat_hits + stat_misses != port_lookups_answered) {
      char text[120];
      std::snprintf(text, sizeof text, "hits %llu misses %llu answered %llu", (unsigned long long)stat_hits,
                    (unsigned long long)stat_misses, (unsigned long long)port_lookups_answered);
      fail("counter pulses do not match the answered lookups", text);
    }
  }

  void expect(const char* what, uint64_t got, uint64_t want) {
    if (got != want) {
      char text[120];
      std::snprintf(text, sizeof text, "got %llu want %llu", (unsigned long long)got, (unsigned long long)want);
      fail(what, text);
    }
  }

  void clear_counters() {
    stat_hits = stat_misses = misses_sent = beats_delivered = answered = error_answers = 0;
    port_lookups_answered = 0;
    answer_cycles.clear();
    answer_cycle_by_key.clear();
    parks = merges = allocations = replays = releases = installs = retires = 0;
    max_park = 0;
    beats_taken = 0;
  }

  void tag_words_zero(const char* what) {
    auto& memory = rootp()->erc_slice__DOT__u_tag_ram__DOT__u_macro__DOT__memory;
    for (int s = 0; s < 256; s++) {
      for (int w = 0; w < 4; w++) {
        if (memory[s][w] != 0) {
          fail(what);
          return;
        }
      }
    }
  }

  void scribble_tags() {
    auto& memory = rootp()->erc_slice__DOT__u_tag_ram__DOT__u_macro__DOT__memory;
    for (int s = 0; s < 256; s++) {
      for (int w = 0; w < 4; w++) memory[s][w] = (uint32_t)splitmix(s * 4 + w) | 1u;
    }
  }
};

// Reference contents of the sets for sequential tests: ways in age order, FIFO replacement.
class SetModel {
 public:
  std::map<int, std::vector<std::pair<uint32_t, int>>> sets;  // set -> (hash, words), oldest first

  bool hit(uint32_t hash) {
    for (auto& way : sets[hash & 0xff]) {
      if (way.first == hash) return true;
    }
    return false;
  }

  void install(uint32_t hash, int words) {
    auto& ways = sets[hash & 0xff];
    int used = 0;
    for (auto& way : ways) used += way.second;
    while (used + words > 4) {
      used -= ways.front().second;
      ways.erase(ways.begin());
    }
    ways.push_back({hash, words});
  }

  void clear() { sets.clear(); }
};

// TESTS
// A key belongs to one table, so its format and address are a function of the key.
static std::vector<Row> random_rows(Bench& b, int count, int sets, int tags_per_set) {
  std::vector<Row> rows;
  std::set<uint32_t> used;
  while ((int)rows.size() < count) {
    uint32_t set = (uint32_t)b.rand_int(0, sets - 1) * (uint32_t)(256 / sets);
    uint32_t tag = (uint32_t)b.rand_int(1, tags_per_set);
    uint32_t hash = make_hash(set, (tag * 0x1357u) & 0x1fffffu);
    if (used.count(hash)) continue;
    used.insert(hash);
    uint64_t format = splitmix(hash ^ 0x5a5a5a5aull);
    rows.push_back(make_row(hash, format & 1, (int)((format >> 1) & 3)));
  }
  return rows;
}

static void test_sweep(Bench& b) {
  // Garbage in the tags before reset must be cleared by the sweep, with requests held meanwhile.
  b.scribble_tags();
  b.raw_reset = true;
  b.run(8);
  b.drop_traffic();
  b.raw_reset = false;
  Row r = make_row(make_hash(5, 77), true, 3);
  for (int i = 0; i < 4; i++) {
    b.lookup(r, 0);
    b.lookup(r, 1);
  }
  int sweeping_cycles = 0;
  int credits_during_sweep = 0;
  for (int i = 0; i < 400; i++) {
    bool sweeping = b.dut->sweeping;
    if (sweeping) sweeping_cycles++;
    if (sweeping && (b.dut->req0_credit || b.dut->req1_credit)) credits_during_sweep++;
    if (sweeping && b.dut->idle) b.fail("idle while sweeping");
    b.step();
  }
  // Two cycles of the reset synchronizer, then one set per cycle.
  b.expect("sweeping cycles after reset release", sweeping_cycles, SWEEP_CYCLES + 2);
  b.expect("credits returned during the sweep", credits_during_sweep, 0);
  b.drain();
  b.expect("misses sent", b.misses_sent, 1);
  b.expect("lookups answered", b.answered, 8);
  b.check_credits_home();
  b.scribble_tags();
  b.clear_counters();
  b.step(true);
  b.step();
  if (!b.dut->sweeping) b.fail("flush_start did not start a sweep");
  b.drain();
  b.tag_words_zero("tag word not cleared by the flush sweep");
}

static void test_formats(Bench& b) {
  // Every format, first a miss and then a hit, one lookup at a time.
  for (int wide = 0; wide < 2; wide++) {
    for (int length = 0; length < 4; length++) {
      for (int n = 0; n < 2; n++) {
        Row r = make_row(make_hash((uint32_t)(wide * 64 + length * 8 + n), (uint32_t)(100 + length)), wide, length);
        b.clear_counters();
        b.lookup(r, n);
        b.drain();
        b.expect("first lookup misses", b.stat_misses, 1);
        b.lookup(r, 1 - n);
        b.drain();
        b.expect("second lookup hits", b.stat_hits, 1);
        b.expect("one miss request", b.misses_sent, 1);
        b.check_credits_home();
      }
    }
  }
}

static void test_latency(Bench& b) {
  Row r = make_row(make_hash(9, 3), true, 3);
  b.lookup(r, 0);
  b.drain();
  b.first_rsp_latency = -1;
  b.lookup(r, 1);
  b.drain();
  // Request cycle at the slice pins to the first beat's handshake cycle: edges E3 to E12.
  b.expect("isolated hit latency, slice request to first beat", (uint64_t)b.first_rsp_latency, 9);
}

static void test_merge(Bench& b) {
  b.memory_latency_min = b.memory_latency_max = 120;
  for (int waiters = 1; waiters <= 4; waiters++) {
    Row r = make_row(make_hash((uint32_t)(20 + waiters), 9), waiters & 1, waiters - 1);
    b.clear_counters();
    for (int i = 0; i < waiters; i++) b.lookup(r, i & 1);
    b.drain();
    b.expect("one miss request for merged lookups", b.misses_sent, 1);
    b.expect("merged lookups count as misses", b.stat_misses, (uint64_t)waiters);
    b.expect("merges", b.merges, (uint64_t)(waiters - 1));
    b.expect("replays", b.replays, (uint64_t)waiters);
    b.check_credits_home();
  }
}

static void test_replay_stall(Bench& b) {
  // Waiters that cannot replay for want of row queue slots keep the slice busy.
  b.memory_latency_min = b.memory_latency_max = 40;
  Row warm = make_row(make_hash(35, 2), true, 3);
  Row hot = make_row(make_hash(36, 2), true, 2);
  b.lookup(warm, 0);
  b.drain();
  b.clear_counters();
  b.rsp_ready_probability = 0.0;
  for (int i = 0; i < 4; i++) b.lookup(hot, i & 1);
  b.run(10);
  for (int i = 0; i < 4; i++) b.lookup(warm, 0);
  b.run(400);
  if (b.dut->idle) b.fail("idle with waiters still to replay");
  b.rsp_ready_probability = 1.0;
  b.drain();
  b.expect("answered", b.answered, 8);
  b.expect("replays", b.replays, 4);
  b.check_credits_home();
}

static void test_park(Bench& b) {
  // A hot row with more lookups than waiter slots while hits on other rows keep flowing.
  // The fill takes longer than streaming the twenty hits at any lane count from 6 to 10.
  b.memory_latency_min = b.memory_latency_max = 400;
  Row hot = make_row(make_hash(40, 11), true, 3);
  Row other = make_row(make_hash(41, 12), false, 1);
  b.lookup(other, 1);
  b.drain();
  b.clear_counters();
  for (int i = 0; i < 6; i++) b.lookup(hot, 0);
  for (int i = 0; i < 20; i++) b.lookup(other, 1);
  b.drain();
  b.expect("one miss request for the hot row", b.misses_sent, 1);
  b.expect("waiters counted as misses", b.stat_misses, 4);
  b.expect("parked lookups hit after the install", b.stat_hits, 22);
  b.expect("parked lookups", b.parks, 2);
  // The hits on the other row must not wait for the hot row's fill.
  int early = 0;
  for (auto& a : b.answer_cycle_by_key) {
    if (a.first >= 256 && a.second < b.last_fill_cycle) early++;
  }
  if (early < 19) {
    char text[80];
    std::snprintf(text, sizeof text, "%d of 20 answered before the fill", early);
    b.fail("hits blocked behind the hot row", text);
  }
  b.check_credits_home();

  // A full parking queue holds the ports until the install releases it.
  Row full = make_row(make_hash(43, 14), true, 0);
  b.clear_counters();
  for (int i = 0; i < 10; i++) b.lookup(full, i & 1);
  b.drain();
  b.expect("one miss request", b.misses_sent, 1);
  b.expect("stat hits", b.stat_hits, 6);
  if (b.max_park != 4) b.fail("parking queue never filled");
  b.check_credits_home();

  // A fifth lookup parks and then hits.
  Row fifth = make_row(make_hash(42, 13), false, 2);
  b.clear_counters();
  for (int i = 0; i < 5; i++) b.lookup(fifth, i & 1);
  b.drain();
  b.expect("misses sent", b.misses_sent, 1);
  b.expect("stat misses", b.stat_misses, 4);
  b.expect("stat hits", b.stat_hits, 1);
  if (b.parks < 1) b.fail("fifth lookup did not park");
  b.check_credits_home();
}

static void test_set_conflict(Bench& b) {
  b.memory_latency_min = b.memory_latency_max = 60;
  Row first = make_row(make_hash(70, 1), true, 1);
  Row second = make_row(make_hash(70, 2), false, 0);
  b.clear_counters();
  b.lookup(first, 0);
  b.lookup(second, 1);
  b.lookup(first, 1);
  b.lookup(second, 0);
  b.drain();
  // The second key parks twice, then allocates and merges once the first entry is freed.
  b.expect("two rows fetched", b.misses_sent, 2);
  b.expect("stat misses", b.stat_misses, 4);
  b.expect("parked lookups", b.parks, 2);
  b.check_credits_home();

  // The second key of the set is fetched only after the first entry is freed.
  Row third = make_row(make_hash(71, 1), true, 3);
  Row fourth = make_row(make_hash(71, 2), true, 3);
  b.clear_counters();
  b.lookup(third, 0);
  b.lookup(fourth, 1);
  uint64_t first_miss = 0;
  uint64_t second_miss = 0;
  uint64_t first_fill_done = 0;
  for (int i = 0; i < 400; i++) {
    uint64_t before = b.misses_sent;
    uint64_t beats = b.beats_delivered;
    b.step();
    if (b.misses_sent != before) (first_miss ? second_miss : first_miss) = b.cycle;
    if (b.beats_delivered == 3 && beats == 2) first_fill_done = b.cycle;
  }
  b.drain();
  if (!(first_miss && second_miss && first_fill_done && second_miss > first_fill_done)) {
    b.fail("second key of a busy set was fetched before the first row installed");
  }
  b.expect("stat misses", b.stat_misses, 2);
  b.check_credits_home();
}

static void test_evict(Bench& b, int lookups) {
  // One lookup at a time on a few keys of two sets; the set model predicts hit or miss.
  SetModel model;
  b.memory_latency_min = 10;
  b.memory_latency_max = 40;
  std::vector<Row> rows;
  for (int s = 0; s < 2; s++) {
    for (int t = 0; t < 6; t++) {
      rows.push_back(make_row(make_hash((uint32_t)(130 + s), (uint32_t)(500 + t)), b.rand_bool(0.5), b.rand_int(0, 3)));
    }
  }
  for (int i = 0; i < lookups; i++) {
    const Row& r = rows[(size_t)b.rand_int(0, (int)rows.size() - 1)];
    bool hit = model.hit(r.hash);
    b.clear_counters();
    b.lookup(r, b.rand_int(0, 1));
    b.drain();
    if (hit) {
      b.expect("model hit", b.stat_hits, 1);
    } else {
      b.expect("model miss", b.stat_misses, 1);
      model.install(r.hash, r.length + 1);
    }
    b.check_credits_home();
    if (b.failures) return;
  }
}

static void test_install_waiters(Bench& b) {
  // Four waiters install while hits stream on other sets of the slice.
  b.memory_latency_min = b.memory_latency_max = 30;
  std::vector<Row> warm;
  for (int i = 0; i < 4; i++) warm.push_back(make_row(make_hash((uint32_t)(150 + i), 7), i & 1, 3 - i));
  for (auto& r : warm) b.lookup(r, 1);
  b.drain();
  b.clear_counters();
  Row hot = make_row(make_hash(160, 8), false, 0);
  for (int round = 0; round < 3; round++) {
    for (int i = 0; i < 4; i++) b.lookup(hot, 0);
    for (int i = 0; i < 40; i++) b.lookup(warm[(size_t)(i % 4)], 1);
    b.drain();
    hot = make_row(make_hash((uint32_t)(161 + round), 8), round & 1, round + 1);
  }
  b.expect("lookups answered", b.answered, 132);
  b.expect("misses sent", b.misses_sent, 3);
  b.check_credits_home();
}

static void test_error_fill(Bench& b) {
  b.memory_latency_min = b.memory_latency_max = 50;
  // Error on the middle beat of a three-beat row: every waiter gets an error beat.
  Row r = make_row(make_hash(180, 4), true, 3);
  b.error_once.insert(r.addr + 1);
  b.clear_counters();
  for (int i = 0; i < 3; i++) b.lookup(r, i & 1);
  b.drain();
  b.expect("error answers", b.error_answers, 3);
  b.expect("stat misses", b.stat_misses, 3);
  b.expect("installs", b.installs, 0);
  b.expect("retired rows", b.retires, 1);
  b.check_credits_home();
  // Nothing was installed, so the next lookup fetches again and gets the data.
  b.clear_counters();
  b.lookup(r, 0);
  b.drain();
  b.expect("refetch", b.misses_sent, 1);
  b.expect("no error after refetch", b.error_answers, 0);
  // A one-beat row with an error, followed by a good row in the fill buffer behind it.
  Row one = make_row(make_hash(181, 4), false, 0);
  Row good = make_row(make_hash(182, 4), true, 2);
  b.error_once.insert(one.addr);
  b.clear_counters();
  b.lookup(one, 0);
  b.lookup(good, 1);
  b.lookup(one, 1);
  b.lookup(good, 0);
  b.drain();
  b.expect("error answers", b.error_answers, 2);
  b.expect("answered", b.answered, 4);
  b.check_credits_home();
}

static void test_error_race(Bench& b) {
  // A second lookup of an errored row arrives around the cycle the row is retired. It either shares
  // the error (sent before the errored fill completed) or parks and fetches the row again.
  b.memory_latency_min = b.memory_latency_max = 40;
  Row probe = make_row(make_hash(190, 1), false, 0);
  b.error_once.insert(probe.addr);
  b.lookup(probe, 0);
  b.step();
  uint64_t start = b.cycle;
  b.drain();
  int fill_offset = (int)(b.last_fill_cycle - start);
  for (int d = -4; d <= 6; d++) {
    Row r = make_row(make_hash((uint32_t)(191 + d + 4), 1), false, 0);
    b.error_once.insert(r.addr);
    b.clear_counters();
    b.lookup(r, 0);
    b.step();
    b.run(fill_offset + d);
    b.lookup(r, 1);
    b.drain();
    b.expect("answered", b.answered, 2);
    b.check_credits_home();
  }
}

static void test_disabled(Bench& b) {
  Row r = make_row(make_hash(200, 4), true, 1);
  b.lookup(r, 0);
  b.drain();
  b.clear_counters();
  for (int i = 0; i < 6; i++) b.lookup(r, i & 1, (i % 3) == 0);
  b.drain();
  b.expect("error answers", b.error_answers, 2);
  b.expect("no miss for disabled lookups", b.misses_sent, 0);
  b.expect("hits", b.stat_hits, 4);
  Row cold = make_row(make_hash(201, 4), false, 3);
  b.clear_counters();
  for (int i = 0; i < 8; i++) b.lookup(cold, 0, true);
  b.drain();
  b.expect("error answers", b.error_answers, 8);
  b.expect("no miss for disabled lookups", b.misses_sent, 0);
  b.expect("no counts for disabled lookups", b.stat_hits + b.stat_misses, 0);
  b.check_credits_home();
}

static void test_flush(Bench& b) {
  std::vector<Row> rows = random_rows(b, 12, 8, 3);
  for (auto& r : rows) b.lookup(r, b.rand_int(0, 1));
  b.drain();
  b.clear_counters();
  for (auto& r : rows) b.lookup(r, 0);
  b.drain();
  uint64_t hits_before = b.stat_hits;
  if (hits_before == 0) b.fail("no hits before the flush");
  b.step(true);
  int sweeping_cycles = 0;
  for (int i = 0; i < 300; i++) {
    if (b.dut->sweeping) sweeping_cycles++;
    b.step();
  }
  b.expect("sweeping cycles after flush_start", sweeping_cycles, SWEEP_CYCLES);
  b.tag_words_zero("tag word not cleared by the flush sweep");
  b.clear_counters();
  for (auto& r : rows) b.lookup(r, 1);
  b.drain();
  b.expect("hits after the flush", b.stat_hits, 0);
  b.check_credits_home();
}

static void test_backpressure(Bench& b) {
  // With the response channel stopped, fills are still taken and installed.
  b.memory_latency_min = 5;
  b.memory_latency_max = 30;
  std::vector<Row> rows = random_rows(b, 10, 16, 2);
  b.rsp_ready_probability = 0.0;
  for (int i = 0; i < 30; i++) b.lookup(rows[(size_t)b.rand_int(0, 9)], b.rand_int(0, 1));
  b.run(1500);
  if (b.fill_credits != FILL_BEATS) b.fail("fill buffer held while the response channel is stopped");
  if (b.reads.size() || b.miss_queue.size()) b.fail("fills stalled behind the response channel");
  b.rsp_ready_probability = 0.3;
  b.drain(40000);
  b.expect("answered", b.answered, 30);
  b.check_credits_home();
}

static void test_throughput(Bench& b) {
  // Hits on both ports keep the response channel busy every cycle, for long and short rows.
  for (int shape = 0; shape < 2; shape++) {
    std::vector<Row> rows;
    for (int i = 0; i < 8; i++) {
      rows.push_back(make_row(make_hash((uint32_t)(210 + 8 * shape + i), 3), true, shape == 0 ? 3 : 0));
    }
    for (auto& r : rows) b.lookup(r, 0);
    b.drain();
    b.clear_counters();
    for (int i = 0; i < 400; i++) b.lookup(rows[(size_t)(i % 8)], i & 1);
    b.drain();
    uint64_t cycles = b.last_beat_cycle - b.first_beat_cycle + 1;
    char text[120];
    std::snprintf(text, sizeof text, "%llu beats in %llu cycles", (unsigned long long)b.beats_taken,
                  (unsigned long long)cycles);
    std::printf("throughput       %s rows: %s\n", shape == 0 ? "64-element" : "16-element", text);
    if (b.beats_taken < cycles) b.fail("response channel idle during continuous hits", text);
    b.expect("hits", b.stat_hits, 400);
    b.check_credits_home();
  }
}

static void random_traffic(Bench& b, int lookups, int sets, int tags, double disabled) {
  std::vector<Row> rows = random_rows(b, sets * tags > 48 ? 48 : sets * tags, sets, tags);
  for (int i = 0; i < lookups; i++) {
    b.lookup(rows[(size_t)b.rand_int(0, (int)rows.size() - 1)], b.rand_int(0, 1), b.rand_bool(disabled));
    if (b.rand_bool(0.02)) b.run(b.rand_int(1, 40));
    if (b.pending[0].size() + b.pending[1].size() > 16) b.run(b.rand_int(1, 8));
  }
}

static void test_random(Bench& b) {
  b.memory_latency_min = 4;
  b.memory_latency_max = 90;
  b.rsp_ready_probability = 0.7;
  b.fill_error_probability = 0.01;
  random_traffic(b, 3000, 4, 6, 0.05);
  b.drain(100000);
  b.check_credits_home();
  random_traffic(b, 3000, 32, 3, 0.0);
  b.drain(100000);
  b.check_credits_home();
  b.rsp_ready_probability = 1.0;
  b.fill_error_probability = 0.0;
  random_traffic(b, 2000, 1, 8, 0.0);
  b.drain(100000);
  b.check_credits_home();
}

static void test_reset_mid(Bench& b) {
  b.memory_latency_min = 10;
  b.memory_latency_max = 60;
  b.rsp_ready_probability = 0.8;
  for (int round = 0; round < 6; round++) {
    random_traffic(b, 40 + round * 30, 4, 4, 0.05);
    b.run(b.rand_int(0, 30));
    b.reset(8);
    b.clear_counters();
    // A lookup in the first cycle after reset is held through the sweep and then answered.
    random_traffic(b, 60, 8, 3, 0.0);
    b.drain(40000);
    b.check_credits_home();
  }
}

int main(int argc, char** argv) {
  std::string only;
  uint64_t seed = 1;
  for (int i = 1; i < argc; i++) {
    std::string a = argv[i];
    if (a.rfind("+test=", 0) == 0) only = a.substr(6);
    if (a.rfind("+seed=", 0) == 0) seed = std::strtoull(a.c_str() + 6, nullptr, 10);
  }
  std::vector<std::pair<std::string, std::function<void(Bench&)>>> tests = {
      {"sweep", test_sweep},
      {"formats", test_formats},
      {"latency", test_latency},
      {"throughput", test_throughput},
      {"merge", test_merge},
      {"replay_stall", test_replay_stall},
      {"park", test_park},
      {"set_conflict", test_set_conflict},
      {"evict", [](Bench& b) { test_evict(b, 150); }},
      {"install_waiters", test_install_waiters},
      {"error_fill", test_error_fill},
      {"error_race", test_error_race},
      {"disabled", test_disabled},
      {"flush", test_flush},
      {"backpressure", test_backpressure},
      {"random", test_random},
      {"reset_mid", test_reset_mid},
  };
  int total_failures = 0;
  int run = 0;
  for (auto& t : tests) {
    if (!only.empty() && only != t.first) continue;
    Bench b(argc, argv, seed * 1000003u + (uint64_t)run);
    b.test_name = t.first;
    if (t.first != "sweep") {
      b.reset(8);
      b.run(SWEEP_CYCLES + 8);
    }
    t.second(b);
    std::printf("%-16s %s  cycles %llu answered %llu misses %llu parks %llu merges %llu releases %llu max_park %d\n",
                t.first.c_str(), b.failures ? "FAIL" : "pass", (unsigned long long)b.cycle,
                (unsigned long long)b.answered, (unsigned long long)b.misses_sent, (unsigned long long)b.parks,
                (unsigned long long)b.merges, (unsigned long long)b.releases, b.max_park);
    total_failures += b.failures;
    run++;
  }
  if (run == 0) {
    std::printf("no test named %s\n", only.c_str());
    return 2;
  }
  std::printf("%s: %d test(s), %d failure(s), seed %llu\n", total_failures ? "FAILED" : "PASSED", run,
              total_failures, (unsigned long long)seed);
  return total_failures ? 1 : 0;
}
