#include <verilated.h>

#include "Verc_slice_install.h"

#include <array>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <set>
#include <vector>

struct Way {
  bool valid = false;
  uint32_t tag = 0;
  int start = 0;
  int length = 0;  // words - 1
  int age = 0;
};

using SetState = std::array<Way, 4>;

static uint32_t tag_word_part(const Way& w) {
  if (!w.valid) return 0;
  return 1u | (w.tag << 1) | ((uint32_t)w.start << 22) | ((uint32_t)w.length << 24) | ((uint32_t)w.age << 26);
}

struct Placement {
  SetState next;
  int start;
  int slot;
  unsigned banks;
};

// Placement rules as written: evict the oldest ways until the row fits.
static Placement install(const SetState& set, int length, uint32_t tag) {
  Placement p;
  p.next = set;
  int words = length + 1;
  int used = 0;
  int valid = 0;
  for (auto& w : set) {
    if (w.valid) {
      used += w.length + 1;
      valid++;
    }
  }
  int evicted = 0;
  while (used + words > 4) {
    for (auto& w : p.next) {
      if (w.valid && w.age == evicted) {
        used -= w.length + 1;
        w.valid = false;
      }
    }
    evicted++;
  }
  int survivors = valid - evicted;
  p.start = 0;
  for (auto& w : p.next) {
    if (w.valid) {
      w.age -= evicted;
      if (w.age == survivors - 1) p.start = (w.start + w.length + 1) & 3;
    }
  }
  p.slot = -1;
  for (int s = 0; s < 4 && p.slot < 0; s++) {
    if (!p.next[s].valid) p.slot = s;
  }
  Way n;
  n.valid = true;
  n.tag = tag;
  n.start = p.start;
  n.length = length;
  n.age = survivors;
  p.next[p.slot] = n;
  p.banks = 0;
  for (int k = 0; k <= length; k++) p.banks |= 1u << ((p.start + k) & 3);
  for (auto& w : p.next) {
    if (!w.valid) w = Way();
  }
  return p;
}

static std::vector<uint32_t> key(const SetState& s) {
  std::vector<uint32_t> k;
  for (auto& w : s) k.push_back(w.valid ? (1u | (w.start << 1) | (w.length << 3) | (w.age << 5)) : 0);
  return k;
}

int main(int argc, char** argv) {
  VerilatedContext context;
  context.commandArgs(argc, argv);
  Verc_slice_install dut{&context};

  auto tick = [&]() {
    dut.clk = 0;
    dut.eval();
    dut.clk = 1;
    dut.eval();
  };

  dut.scan_en = 0;
  dut.rst_n = 0;
  dut.read_grant = 0;
  tick();
  tick();
  dut.rst_n = 1;

  // Every set state reachable from the swept set, with every row length
  std::vector<SetState> states;
  std::set<std::vector<uint32_t>> seen;
  std::deque<SetState> work;
  SetState empty{};
  work.push_back(empty);
  seen.insert(key(empty));
  uint32_t next_tag = 1;
  while (!work.empty()) {
    SetState s = work.front();
    work.pop_front();
    states.push_back(s);
    for (int length = 0; length < 4; length++) {
      Placement p = install(s, length, next_tag++ & 0x1fffff);
      if (seen.insert(key(p.next)).second) work.push_back(p.next);
    }
  }

  int failures = 0;
  int cases = 0;
  for (auto& s : states) {
    for (int length = 0; length < 4; length++) {
      uint32_t tag = (0x12345u * (uint32_t)(cases + 7)) & 0x1fffff;
      Placement p = install(s, length, tag);

      dut.read_grant = 1;
      dut.head_set = (uint8_t)cases;
      dut.head_way_tag = tag;
      dut.head_length = (uint8_t)length;
      tick();
      dut.read_grant = 0;
      for (int w = 0; w < 4; w++) {
        dut.tag_word[w] = tag_word_part(s[w]);
        dut.meta_word[w] = 0xA0000000u | (uint32_t)(w * 0x1111) | ((uint32_t)cases << 16);
      }
      for (int i = 0; i < 16; i++) dut.row_words[i] = 0x01010101u * (uint32_t)(i + 1);
      dut.row_meta = 0xBEEF0000u | (uint32_t)cases;
      dut.eval();
      if (dut.row_length != length) failures++;
      tick();
      bool bad = false;
      for (int w = 0; w < 4; w++) {
        uint32_t want = tag_word_part(p.next[w]);
        if (dut.tag_write_data[w] != want) bad = true;
        uint32_t meta = (w == p.slot) ? (0xBEEF0000u | (uint32_t)cases)
                                      : (0xA0000000u | (uint32_t)(w * 0x1111) | ((uint32_t)cases << 16));
        if (dut.meta_write_data[w] != meta) bad = true;
      }
      if (dut.bank_write != p.banks) bad = true;
      if (!dut.write_issue) bad = true;
      for (int b = 0; b < 4; b++) {
        int word = (b - p.start) & 3;
        for (int i = 0; i < 4; i++) {
          if (dut.bank_write_data[4 * b + i] != 0x01010101u * (uint32_t)(4 * word + i + 1)) bad = true;
        }
      }
      int beats = length == 0 ? 1 : (length == 3 ? 3 : 2);
      if (dut.free_beats != beats) bad = true;
      if (bad) {
        failures++;
        if (failures < 10) {
          std::printf("FAIL state %d length %d: want start %d slot %d banks %x, got banks %x\n", (int)(&s - &states[0]),
                      length, p.start, p.slot, p.banks, (unsigned)dut.bank_write);
        }
      }
      tick();
      cases++;
    }
  }
  std::printf("%s: %zu reachable set states, %d installs, %d failure(s)\n", failures ? "FAILED" : "PASSED",
              states.size(), cases, failures);
  dut.final();
  return failures ? 1 : 0;
}
