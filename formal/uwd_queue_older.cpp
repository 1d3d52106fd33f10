// ============================================================================
// uwd_queue_older.cpp  --  Can the write queue's mutant 17 choose differently?
// ============================================================================
// The sign-off's mutant 17 holds bit 7 of `older[k] & ~placed` at 0 in the
// copy of entry 3 (rtl/uwd_queue.sv): whenever a word is placed in another
// entry, entry 3 forgets that entry 7 is older. Its choice of the entry to
// write then differs from the RTL's only when entries 3 and 7 both hold
// words, entry 7's is the older, and a word has been placed elsewhere since
// entry 3's: entry 3 may then be chosen with entry 7 in one cycle, or ahead
// of entry 7's word of the same carrier.
//
// This program searches the model of uwd_queue_reach.cpp (Hutia-UWD formal
// checks, section 7: the queue exactly, the scheduler's reads and holds,
// the ingest as phase counts) with each held word's slot class added, and
// the mutant's copy of the bit, and stops at the first state whose next
// cycle the mutant would choose differently (a target). Words go to the
// lowest free slot, so what decides slot 3 and slot 7 is how many words sit
// below slot 3 (slots 0 to 2), whether slot 3 is held, and whether slot 7
// is: the classes are below (lo), slot 3, above (hi, slots 4 to 6) and
// slot 7. Classes are kept in the state only while slot 7 holds a word; a
// word goes to slot 7 only when slots 0 to 6 hold all 7 words.
//
// Keeping every word's class in every state multiplies the states
// (Hutia-UWD formal checks, section 5), so the two modes keep less:
//   any    while slot 7 is free, no classes. When a word is placed in slot
//          7, every choice of which older word is in slot 3 and how many
//          are below it is a successor, and a word whose class is not known
//          takes each class the counts allow when it is written. This is an
//          over-approximation: a fixed point without a target proves that
//          the mutant never chooses differently; a target may be spurious,
//          and its witness must be replayed with the slots of its path.
//   first  while slot 7 is free, the classes of the first path that found
//          each state, exact on that path, kept beside the state and not in
//          it. This is an under-approximation: a target is a path of the
//          model on which the mutant chooses differently; a fixed point
//          without one decides nothing about other paths.
//
// Build: g++ -O2 -std=c++17 -o uwd_queue_older uwd_queue_older.cpp
// Usage: uwd_queue_older any|first [MAX_STATES]   (400,000,000 by default)
// Exit status: 0 mode any at its fixed point with no target (proved); 1 a
// drop, an occupancy above 7, or mode first reaching a target; 2 the state
// limit, mode any reaching a target, or mode first at its fixed point
// (undecided); 3 a usage error.

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <vector>

namespace {

constexpr int CARRIERS = 16;
constexpr int LAST = 55;        // UWD_WIN + UWD_BLOCK - 1: a block's last read index
constexpr int HOLDOFF = 2;      // after an action that starts no block
constexpr int DRAIN = 10;       // 6 + UWD_LAT: after an abort

int queue_entries = 8;
bool first_mode = false;
uint64_t e1_count = 0;

// The mutated copy: entry MSLOT's bit for entry 7
constexpr int MSLOT = 3;
// Slot classes of a word: not known, the mutated slot, slot 7, below the
// mutated slot, above it (to slot 6)
constexpr int UNKNOWN = 0, SM = 1, S7 = 3, KA = 4, KC = 5;
bool track_busy = false;

struct State {
  int reading, index, holdoff, act_valid;
  int q;                        // words held
  int label[8], bank[8];        // oldest first; bank relative to the read bank
  int nlabels;
  int busy;                     // cycles since the queue was last empty, held at 63
  int lphase[8];                // phase of each labelled carrier
  int pool[4];                  // carriers without words held, by phase
  int slot[8];                  // slot class: 0 slots 0-2, 1 slot 3, 2 slots 4-6, 3 slot 7
  int m37;                      // the mutant's older[3][7]
  int c0;                       // words in slots below the mutated one (while slot 7 is held)
};

struct Key {
  uint64_t a, b, c;
  bool operator==(const Key &o) const { return a == o.a && b == o.b && c == o.c; }
};

// Renumber labels by first appearance, rotate banks to a canonical frame,
// and pack.
Key pack(State s) {
  int map[8];
  for (int i = 0; i < 8; i++) map[i] = -1;
  int next = 0;
  int phase[8] = {0};
  for (int k = 0; k < s.q; k++) {
    int l = s.label[k];
    if (map[l] < 0) {
      map[l] = next;
      phase[next] = s.lphase[l];
      next++;
    }
  }
  // Labels without words return to the pool
  for (int l = 0; l < s.nlabels; l++) {
    if (map[l] < 0) s.pool[s.lphase[l]]++;
  }
  int rot = 0;
  if (!s.reading) {
    s.index = 0;
    rot = s.q ? s.bank[0] : 0;
  }
  uint64_t a = 0, b = 0;
  a |= (uint64_t)s.reading;
  a |= (uint64_t)s.index << 1;
  a |= (uint64_t)s.holdoff << 7;
  a |= (uint64_t)s.act_valid << 11;
  a |= (uint64_t)s.q << 12;
  a |= (uint64_t)s.pool[1] << 16;
  a |= (uint64_t)s.pool[2] << 21;
  a |= (uint64_t)s.pool[3] << 26;
  a |= (uint64_t)next << 31;
  a |= (uint64_t)s.busy << 51;
  for (int l = 0; l < next; l++) a |= (uint64_t)phase[l] << (35 + 2 * l);
  for (int k = 0; k < s.q; k++) {
    uint64_t e = (uint64_t)map[s.label[k]] | ((uint64_t)((s.bank[k] - rot) & 7) << 3);
    b |= e << (6 * k);
  }
  // Slot classes are kept only while slot 7 holds a word (class 3)
  bool has7 = false;
  for (int k = 0; k < s.q; k++) if (s.slot[k] == S7) has7 = true;
  uint64_t c = 0;
  if (has7) {
    c = (uint64_t)s.m37 << 24 | (uint64_t)s.c0 << 25;
    for (int k = 0; k < s.q; k++) c |= (uint64_t)s.slot[k] << (3 * k);
  }
  return {a, b, c};
}

State unpack(Key key) {
  State s;
  uint64_t a = key.a, b = key.b;
  s.m37 = (key.c >> 24) & 1;
  s.c0 = (key.c >> 25) & 7;
  for (int k = 0; k < 8; k++) s.slot[k] = (k < (int)((a >> 12) & 15)) ? (int)((key.c >> (3 * k)) & 7) : 0;
  s.reading = a & 1;
  s.index = (a >> 1) & 63;
  s.holdoff = (a >> 7) & 15;
  s.act_valid = (a >> 11) & 1;
  s.q = (a >> 12) & 15;
  s.pool[1] = (a >> 16) & 31;
  s.pool[2] = (a >> 21) & 31;
  s.pool[3] = (a >> 26) & 31;
  s.nlabels = (a >> 31) & 15;
  s.busy = (a >> 51) & 63;
  for (int l = 0; l < 8; l++) s.lphase[l] = (l < s.nlabels) ? (int)((a >> (35 + 2 * l)) & 3) : 0;
  for (int k = 0; k < 8; k++) {
    s.label[k] = (k < s.q) ? (int)((b >> (6 * k)) & 7) : 0;
    s.bank[k] = (k < s.q) ? (int)((b >> (6 * k + 3)) & 7) : 0;
  }
  s.pool[0] = CARRIERS - s.nlabels - s.pool[1] - s.pool[2] - s.pool[3];
  return s;
}

// Reachable states, kept up to subsumption: states that differ only in the
// phases of carriers without words held are compared by those phases, and a
// state whose carriers are each at most as far on as those of a kept state
// is not kept (Hutia-UWD formal checks, section 7.3).
constexpr uint64_t POOL_MASK = 0x7FFFULL << 16;

int pool_code(uint64_t a) { return (int)((a >> 16) & 0x7FFF); }

// Carriers at phase 3, at 2 or more, at 1 or more
void cumulative(int code, int c[3]) {
  int n1 = code & 31, n2 = (code >> 5) & 31, n3 = (code >> 10) & 31;
  c[0] = n3;
  c[1] = n3 + n2;
  c[2] = n3 + n2 + n1;
}

bool dominates(int big, int small) {
  int b[3], s[3];
  cumulative(big, b);
  cumulative(small, s);
  return b[0] >= s[0] && b[1] >= s[1] && b[2] >= s[2];
}

struct Table {
  std::vector<Key> keys;        // states in the order found
  std::vector<uint32_t> parent;
  std::vector<Key> cores;       // a state without its pool
  std::vector<uint32_t> first;  // per core: first node + 1
  struct Node { uint16_t pool; uint32_t next; };
  std::vector<Node> nodes;
  std::vector<uint32_t> slots;  // core index + 1, 0 = empty
  uint64_t mask;

  explicit Table(int bits) : slots(1ULL << bits, 0), mask((1ULL << bits) - 1) {}

  static uint64_t hash(Key k) {
    uint64_t h = k.a * 0x9E3779B97F4A7C15ULL ^ (k.b + 0x632BE59BD9B4E019ULL + (k.a << 6) + (k.a >> 2)) ^ (k.c * 0xD6E8FEB86659FD93ULL);
    h ^= h >> 31;
    h *= 0xBF58476D1CE4E5B9ULL;
    h ^= h >> 29;
    return h;
  }

  // Returns true when no kept state subsumes the key
  bool insert(Key k, uint32_t from) {
    Key core{k.a & ~POOL_MASK, k.b, k.c};
    int pool = pool_code(k.a);
    uint64_t i = hash(core) & mask;
    while (slots[i] && !(cores[slots[i] - 1] == core)) i = (i + 1) & mask;
    uint32_t c;
    if (!slots[i]) {
      cores.push_back(core);
      first.push_back(0);
      slots[i] = cores.size();
      c = cores.size() - 1;
    } else {
      c = slots[i] - 1;
      for (uint32_t n = first[c]; n; n = nodes[n - 1].next) {
        if (dominates(nodes[n - 1].pool, pool)) return false;
      }
    }
    nodes.push_back({(uint16_t)pool, first[c]});
    first[c] = nodes.size();
    keys.push_back(k);
    parent.push_back(from);
    return true;
  }
};

struct Found {
  int max_q = 0;
  int max_busy = 0;
  int max_same = 0;             // words of one carrier held at once
  uint32_t max_at = 0;
  bool drop = false;
  bool target = false;
  uint32_t target_at = 0;
  uint32_t drop_at = 0;
};

void print_state(const char *what, Key k, uint32_t sidev) {
  State s = unpack(k);
  bool h7 = false;
  for (int k2 = 0; k2 < s.q; k2++) if (s.slot[k2] == S7) h7 = true;
  if (!h7) for (int k2 = 0; k2 < 8; k2++) s.slot[k2] = (sidev >> (3 * k2)) & 7;
  std::printf("%s reading %d index %2d holdoff %2d act %d q %d pool %d/%d/%d/%d labels %d:",
              what, s.reading, s.index, s.holdoff, s.act_valid, s.q,
              s.pool[0], s.pool[1], s.pool[2], s.pool[3], s.nlabels);
  for (int l = 0; l < s.nlabels; l++) std::printf(" p%d", s.lphase[l]);
  std::printf(" |");
  for (int k2 = 0; k2 < s.q; k2++) std::printf(" c%d/b%d/%s", s.label[k2], s.bank[k2], s.slot[k2] == UNKNOWN ? "u" : s.slot[k2] == SM ? "s3" : s.slot[k2] == S7 ? "s7" : s.slot[k2] == KA ? "lo" : "hi");
  std::printf(" m37 %d c0 %d", s.m37, s.c0);
  std::printf("\n");
}

}  // namespace

int main(int argc, char **argv) {
  if (argc < 2 || (std::strcmp(argv[1], "any") != 0 && std::strcmp(argv[1], "first") != 0)) {
    std::fprintf(stderr, "usage: uwd_queue_older any|first [MAX_STATES]\n");
    return 3;
  }
  first_mode = std::strcmp(argv[1], "first") == 0;
  const int bound = 7;
  uint64_t max_states = (argc > 2) ? std::strtoull(argv[2], nullptr, 10) : 400000000ULL;
  int bits = 10;
  while ((1ULL << bits) < 2 * max_states) bits++;
  Table table(bits);

  // Start states: the queue empty, every carrier at phase 3, and any state
  // of the scheduler that its proved invariants allow (section 7.3). Every
  // reachable state lies on a path from such a start.
  constexpr uint32_t START = 0xFFFFFFFFu;
  for (int reading = 0; reading <= 1; reading++) {
    for (int index = 0; index <= (reading ? LAST : 0); index++) {
      for (int holdoff = 0; holdoff <= DRAIN; holdoff++) {
        for (int act = 0; act <= 1; act++) {
          // a_act_read: an action cycle reads nothing, or the block's last read
          if (act && reading && index != LAST) continue;
          // a_act_holdoff: in an action cycle holdoff is 0, or DRAIN with no reads
          if (act && !(holdoff == 0 || (holdoff == DRAIN && !reading))) continue;
          State start{};
          start.reading = reading;
          start.index = index;
          start.holdoff = holdoff;
          start.act_valid = act;
          start.pool[3] = CARRIERS;
          table.insert(pack(start), START);
        }
      }
    }
  }
  std::printf("start states: %zu\n", table.keys.size());

  Found found;
  std::vector<uint32_t> side(table.keys.size(), 0);   // classes of the start states: none held
  uint64_t transitions = 0;
  size_t head = 0;
  int layer = 0;
  size_t layer_end = table.keys.size();

  while (head < table.keys.size() && !found.drop && !found.target) {
    if (head == layer_end) {
      layer++;
      layer_end = table.keys.size();
      std::printf("layer %d: %zu states, %llu transitions, largest occupancy %d\n", layer,
                  table.keys.size(), (unsigned long long)transitions, found.max_q);
      std::fflush(stdout);
    }
    uint32_t from = head;
    State s = unpack(table.keys[head]);
    {
      bool h7 = false;
      for (int k = 0; k < s.q; k++) if (s.slot[k] == S7) h7 = true;
      if (!h7) {
        // slot 7 free: the classes are kept beside the state, not in it
        for (int k = 0; k < 8; k++) s.slot[k] = (side[head] >> (3 * k)) & 7;
        s.m37 = 0;
        s.c0 = 0;
      }
    }
    head++;
    if (s.busy > found.max_busy) found.max_busy = s.busy;
    for (int l = 0; l < s.nlabels; l++) {
      int same = 0;
      for (int k = 0; k < s.q; k++) same += s.label[k] == l;
      if (same > found.max_same) found.max_same = same;
    }
    if (s.q > found.max_q) {
      found.max_q = s.q;
      found.max_at = from;
    }

    auto add = [&](const State &n) {
      transitions++;
      bool fresh = table.insert(pack(n), from);
      if (fresh) {
        uint32_t v = 0;
        for (int k = 0; k < n.q; k++) v |= (uint32_t)n.slot[k] << (3 * k);
        side.push_back(v);
      }
      if (fresh && table.keys.size() >= max_states) {
        std::printf("UNDECIDED: state limit of %llu reached at layer %d\n",
                    (unsigned long long)max_states, layer);
        std::exit(2);
      }
    };

    auto finish_impl = [&](State n, int launch, int start, int begin, int abort) {
      n.busy = (n.q == 0 || !track_busy) ? 0 : (s.busy < 63 ? s.busy + 1 : 63);
                if (abort) {
                  n.holdoff = DRAIN;
                } else if (s.act_valid && !start) {
                  n.holdoff = HOLDOFF;
                } else if (s.holdoff) {
                  n.holdoff = s.holdoff - 1;
                }
                n.act_valid = launch;
                int rot = 0;
                if (start) {
                  n.reading = 1;
                  n.index = 0;
                  rot = begin;
                } else if (s.reading) {
                  if (s.index == LAST || abort) n.reading = 0;
                  n.index = s.index + 1;
                  rot = 1;
                }
                for (int k = 0; k < n.q; k++) n.bank[k] = (n.bank[k] - rot) & 7;
                add(n);
    };
    // Scheduler choices of this cycle
    bool launch_allowed = !s.act_valid && s.holdoff == 0 && (!s.reading || s.index >= LAST - 1);
    bool abort_allowed = s.reading && s.index != LAST;

    // Sample choices: -1 none; pool phase p: 0..3; label l: 4 + l
    for (int who = -1; who < 4 + s.nlabels; who++) {
      int phase;
      if (who < 0) {
        phase = -1;
      } else if (who < 4) {
        if (!s.pool[who]) continue;
        phase = who;
      } else {
        phase = s.lphase[who - 4];
      }
      // word: -1 none, 0..7 a word on that bank (relative to the read bank)
      int word_first = -1, word_last = -1;
      if (phase == 3) word_first = 0, word_last = 7;
      for (int word = word_first; word <= word_last; word++) {
        for (int launch = 0; launch <= (launch_allowed ? 1 : 0); launch++) {
          for (int start = 0; start <= (s.act_valid ? 1 : 0); start++) {
            for (int begin = 0; begin <= (start ? 7 : 0); begin++) {
              for (int abort = 0; abort <= (abort_allowed ? 1 : 0); abort++) {
                State n = s;
                auto finish = [&](State x) { finish_impl(x, launch, start, begin, abort); };
                // ---------------- ingest: the sample of this cycle
                int push = 0, push_label = -1;
                if (who >= 0) {
                  if (who < 4) {
                    n.pool[who]--;
                    if (word >= 0) {
                      push_label = n.nlabels++;
                      n.lphase[push_label] = 0;
                      push = 1;
                    } else {
                      n.pool[(who + 1) & 3]++;
                    }
                  } else {
                    int l = who - 4;
                    n.lphase[l] = (n.lphase[l] + 1) & 3;
                    if (word >= 0) {
                      push = 1;
                      push_label = l;
                    }
                  }
                }
                // ---------------- queue
                int chosen = -1;
                for (int k = 0; k < s.q; k++) {
                  bool older_same = false;
                  for (int j = 0; j < k; j++) {
                    if (s.label[j] == s.label[k]) older_same = true;
                  }
                  bool eligible = !launch && !(s.reading && s.bank[k] == 0) && !older_same;
                  if (eligible) {
                    chosen = k;
                    break;
                  }
                }
                bool take = chosen >= 0;
                bool full = s.q == queue_entries;
                {
                  int i3 = -1, i7 = -1;
                  for (int k = 0; k < s.q; k++) {
                    if (s.slot[k] == SM) i3 = k;
                    if (s.slot[k] == S7) i7 = k;
                  }
                  if (i3 >= 0) {
                    auto elig = [&](int k, bool mut) {
                      bool older_same = false;
                      for (int j = 0; j < s.q; j++) {
                        bool older = j < k;
                        if (mut && j == i7) older = s.m37;
                        if (j != k && older && s.label[j] == s.label[k]) older_same = true;
                      }
                      return !launch && !(s.reading && s.bank[k] == 0) && !older_same;
                    };
                    bool c3 = elig(i3, true);
                    for (int j = 0; j < s.q && c3; j++) {
                      bool older = j < i3;
                      if (j == i7) older = s.m37;
                      if (j != i3 && older && elig(j, false)) c3 = false;
                    }
                    if (c3 != (chosen == i3) && !found.target) {
                      found.target = true;
                      found.target_at = from;
                      std::printf("target: who %d word %d launch %d start %d begin %d abort %d; chosen %d, mutant chooses entry 3 %d\n",
                                  who, word, launch, start, begin, abort, chosen, (int)c3);
                    }
                  }
                }
                if (push && full && !take) {
                  if (!found.drop) {
                    found.drop = true;
                    found.drop_at = from;
                  }
                  continue;
                }
                bool has7 = false;
                for (int k = 0; k < s.q; k++) if (s.slot[k] == S7) has7 = true;
                if (!has7) {
                  // Slot 7 is free, so slots 0-6 hold the words: a word goes
                  // to slot 7 only when they hold 7. In mode first the
                  // classes are those of the first path found (exact on it);
                  // in mode any they are not kept.
                  int na = 0, nm = 0;
                  for (int k = 0; k < s.q; k++) {
                    na += s.slot[k] == KA;
                    nm += s.slot[k] == SM;
                  }
                  if (!(push && s.q == 7)) {
                    int q = 0;
                    for (int k = 0; k < s.q; k++) {
                      if (k == chosen) continue;
                      n.label[q] = s.label[k];
                      n.bank[q] = s.bank[k];
                      n.slot[q] = s.slot[k];
                      q++;
                    }
                    if (push) {
                      n.label[q] = push_label;
                      n.bank[q] = word;
                      n.slot[q] = !first_mode ? UNKNOWN : (na < MSLOT) ? KA : !nm ? SM : KC;
                      q++;
                    }
                    n.q = q;
                    n.m37 = 0;
                    n.c0 = 0;
                    goto sched;
                  }
                  e1_count++;
                  {
                    int m = 0;
                    int lab[8], bnk[8], cls[8];
                    for (int k = 0; k < s.q; k++) {
                      if (k == chosen) continue;
                      lab[m] = s.label[k];
                      bnk[m] = s.bank[k];
                      cls[m] = s.slot[k];
                      m++;
                    }
                    if (first_mode) {
                      State e = n;
                      int c0 = 0;
                      for (int k = 0; k < m; k++) {
                        e.label[k] = lab[k];
                        e.bank[k] = bnk[k];
                        e.slot[k] = cls[k];
                        c0 += cls[k] == KA;
                      }
                      e.label[m] = push_label;
                      e.bank[m] = word;
                      e.slot[m] = S7;
                      e.q = m + 1;
                      e.c0 = c0;
                      e.m37 = 0;
                      finish(e);
                    } else {
                      // Which word holds the mutated slot, and how many are
                      // below it: every choice that fills slots 0-6 less the
                      // one written (over-approximation). The others stay
                      // unknown; a class is chosen when one is written.
                      for (int x3 = -1; x3 < m; x3++) {
                        for (int c0 = 0; c0 <= MSLOT; c0++) {
                          int unknown = m - (x3 >= 0 ? 1 : 0);
                          int c2 = unknown - c0;
                          if (c2 < 0 || c2 > 6 - MSLOT) continue;
                          if (m == 7 && (x3 < 0 || c0 != MSLOT)) continue;
                          State e = n;
                          for (int k = 0; k < m; k++) {
                            e.label[k] = lab[k];
                            e.bank[k] = bnk[k];
                            e.slot[k] = (k == x3) ? SM : UNKNOWN;
                          }
                          e.label[m] = push_label;
                          e.bank[m] = word;
                          e.slot[m] = S7;
                          e.q = m + 1;
                          e.c0 = c0;
                          e.m37 = 0;
                          finish(e);
                        }
                      }
                    }
                  }
                  continue;
                }
                {
                // Slot 7 is held. c0 counts the words below the mutated slot,
                // known (KA) or not (UNKNOWN); the lowest free slot is below
                // it, it, above it, or none (the queue is full).
                int na = 0, nu = 0, nc = 0, has3 = 0;
                for (int k = 0; k < s.q; k++) {
                  na += s.slot[k] == KA;
                  nu += s.slot[k] == UNKNOWN;
                  nc += s.slot[k] == KC;
                  has3 |= s.slot[k] == SM;
                }
                int u_below = s.c0 - na, u_above = nu - u_below;
                int c2 = nc + u_above;
                int placed;             // KA, SM, KC, or -1
                if (s.c0 < MSLOT) placed = KA;
                else if (!has3) placed = SM;
                else if (c2 < 6 - MSLOT) placed = KC;
                else placed = -1;
                int q = 0;
                for (int k = 0; k < s.q; k++) {
                  if (k == chosen) continue;
                  n.label[q] = s.label[k];
                  n.bank[q] = s.bank[k];
                  n.slot[q] = s.slot[k];
                  q++;
                }
                // The written word's class, when not known: each that the
                // counts allow
                int wslot = take ? s.slot[chosen] : -1;
                for (int below = 1; below >= 0; below--) {
                  if (wslot == UNKNOWN) {
                    if (below && u_below == 0) continue;
                    if (!below && u_above == 0) continue;
                  } else if (!below) {
                    continue;
                  }
                  State e = n;
                  int c0 = s.c0;
                  int wclass = wslot == UNKNOWN ? (below ? KA : KC) : wslot;
                  if (wclass == KA) c0--;
                  int pl = placed;
                  if (pl < 0 && push) pl = wclass;      // into the slot written
                  int qq = q;
                  if (push) {
                    e.label[qq] = push_label;
                    e.bank[qq] = word;
                    e.slot[qq] = pl;
                    if (pl == KA) c0++;
                    qq++;
                    bool holds7 = false;
                    for (int k = 0; k < s.q; k++) if (k != chosen && s.slot[k] == S7) holds7 = true;
                    e.m37 = (pl == SM) ? holds7 : 0;
                  }
                  e.q = qq;
                  e.c0 = c0;
                  bool still7 = false;
                  for (int k = 0; k < e.q; k++) if (e.slot[k] == S7) still7 = true;
                  if (!still7) {
                    // back to slot 7 free: mode any forgets the classes
                    if (!first_mode) for (int k = 0; k < e.q; k++) e.slot[k] = UNKNOWN;
                    e.m37 = 0;
                    e.c0 = 0;
                  }
                  finish(e);
                }
                continue;
                }
              sched:
                finish(n);
              }
            }
          }
        }
      }
    }
  }


  if (found.drop || found.target) {
    std::printf("stopped at the first %s: %zu states, %llu transitions, %d layers\n",
                found.drop ? "drop" : "target", table.keys.size(), (unsigned long long)transitions, layer);
  } else {
    std::printf("fixed point: %zu states, %llu transitions, %d layers\n", table.keys.size(),
                (unsigned long long)transitions, layer);
  }
  std::printf("largest occupancy %d\n", found.max_q);
  std::printf("words placed in slot 7 (transitions): %llu\n", (unsigned long long)e1_count);
  std::printf("most words of one carrier held at once %d\n", found.max_same);
  if (found.drop || found.target) {
    std::vector<uint32_t> path;
    for (uint32_t i = found.drop ? found.drop_at : found.target_at; i != 0xFFFFFFFFu; i = table.parent[i]) path.push_back(i);
    std::printf("witness (%zu states from a start state; the last one's successor differs):\n", path.size());
    for (auto it = path.rbegin(); it != path.rend(); ++it) print_state("  ", table.keys[*it], side[*it]);
  }
  if (found.drop) {
    std::printf("DROP: a word offered to a full queue of %d with no entry written\n", queue_entries);
    return 1;
  }
  if (found.max_q > bound) {
    std::printf("BOUND FAILS: occupancy %d is above the bound of %d\n", found.max_q, bound);
    return 1;
  }
  if (found.target) {
    if (first_mode) {
      std::printf("REACHED: the mutant chooses differently on a path of the model (classes exact on it)\n");
      return 1;
    }
    std::printf("UNDECIDED: the over-approximation reaches a state where the mutant chooses differently; "
                "replay the witness with the slots of its path\n");
    return 2;
  }
  if (first_mode) {
    std::printf("UNDECIDED: no difference on the first path to each state; other paths are not searched\n");
    return 2;
  }
  std::printf("PROVED: in no reachable state does the mutant choose differently\n");
  return 0;
}
