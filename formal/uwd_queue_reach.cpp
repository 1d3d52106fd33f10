// ============================================================================
// uwd_queue_reach.cpp  --  Every reachable state of the write queue's model
// ============================================================================
// Explicit-state search, breadth first, of the abstract model of
// the write queue and its drivers that Hutia-UWD formal checks, section 7,
// states and argues. It computes the set of reachable states to its fixed
// point, prints the largest occupancy reached, and whether any state offers
// a word to a full queue in a cycle in which no entry is written (a drop).
//
// The model, in one clk cycle (the RTL's names in brackets):
//   - the write queue exactly [uwd_queue]: an entry is eligible unless the
//     writes are held [write_hold], its bank is read [read_valid,
//     read_bank] or an older entry holds a word of its carrier; the oldest
//     eligible entry is written; an offered word is accepted into a free
//     entry or into the one written in the same cycle, and is the youngest;
//   - the reads and holds of the scheduler [uwd_sched], with its carrier
//     state free as in the formal model's cuts: a launch may happen when
//     the RTL allows it (no action, no holdoff, not reading or read index
//     54 or 55) and holds the writes; the action that follows may start a
//     block on any bank or not start (holdoff 2); a block reads 56 symbols
//     on consecutive banks and may be aborted before its last read
//     (holdoff 10);
//   - the ingest [uwd_ingest] as phase counts of 16 carriers: one sample a
//     cycle, or none, advances one carrier's phase; a phase-3 sample offers
//     a word of that carrier on any bank. Presets, disabled carriers and
//     samples that store nothing only lose staged phases, which an idle
//     cycle does as well (section 7.3), so the search leaves them out.
// Carriers are kept by their phase, and by label only while they have words
// in the queue; banks are kept relative to the read bank. Both are
// symmetries of the model (section 7).
//
// Build: g++ -O2 -std=c++17 -o uwd_queue_reach uwd_queue_reach.cpp
// Usage: uwd_queue_reach QUEUE_ENTRIES BOUND [MAX_STATES [busy]]
//   QUEUE_ENTRIES  8, the RTL's queue; a smaller queue is a broken copy
//                  that must show a drop
//   BOUND          the occupancy bound to hold (7, Specification, section
//                  4.1); a lower one is a broken copy that must fail
//   MAX_STATES     the state limit, 400,000,000 by default
//   busy           also count the cycles since the queue was last empty and
//                  print the longest busy period (a word waits less)
// Exit status: 0 when the search ends at its fixed point with no drop and
// the occupancy at most BOUND; 1 when a drop is reachable (the search stops
// at the first, with a witness from its start state) or the occupancy
// passes BOUND; 2 when the state limit stops it, or the busy count
// saturates (undecided).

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
bool track_busy = false;

struct State {
  int reading, index, holdoff, act_valid;
  int q;                        // words held
  int label[8], bank[8];        // oldest first; bank relative to the read bank
  int nlabels;
  int busy;                     // cycles since the queue was last empty, held at 63
  int lphase[8];                // phase of each labelled carrier
  int pool[4];                  // carriers without words held, by phase
};

struct Key {
  uint64_t a, b;
  bool operator==(const Key &o) const { return a == o.a && b == o.b; }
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
  return {a, b};
}

State unpack(Key key) {
  State s;
  uint64_t a = key.a, b = key.b;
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
    uint64_t h = k.a * 0x9E3779B97F4A7C15ULL ^ (k.b + 0x632BE59BD9B4E019ULL + (k.a << 6) + (k.a >> 2));
    h ^= h >> 31;
    h *= 0xBF58476D1CE4E5B9ULL;
    h ^= h >> 29;
    return h;
  }

  // Returns true when no kept state subsumes the key
  bool insert(Key k, uint32_t from) {
    Key core{k.a & ~POOL_MASK, k.b};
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
  uint32_t drop_at = 0;
};

void print_state(const char *what, Key k) {
  State s = unpack(k);
  std::printf("%s reading %d index %2d holdoff %2d act %d q %d pool %d/%d/%d/%d labels %d:",
              what, s.reading, s.index, s.holdoff, s.act_valid, s.q,
              s.pool[0], s.pool[1], s.pool[2], s.pool[3], s.nlabels);
  for (int l = 0; l < s.nlabels; l++) std::printf(" p%d", s.lphase[l]);
  std::printf(" |");
  for (int k2 = 0; k2 < s.q; k2++) std::printf(" c%d/b%d", s.label[k2], s.bank[k2]);
  std::printf("\n");
}

}  // namespace

int main(int argc, char **argv) {
  if (argc < 3) {
    std::fprintf(stderr, "usage: uwd_queue_reach QUEUE_ENTRIES BOUND [MAX_STATES [busy]]\n");
    return 3;
  }
  queue_entries = std::atoi(argv[1]);
  int bound = std::atoi(argv[2]);
  uint64_t max_states = (argc > 3) ? std::strtoull(argv[3], nullptr, 10) : 400000000ULL;
  track_busy = (argc > 4) && std::strcmp(argv[4], "busy") == 0;
  if (queue_entries < 1 || queue_entries > 8) {
    std::fprintf(stderr, "queue entries must be 1 to 8\n");
    return 3;
  }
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
  uint64_t transitions = 0;
  size_t head = 0;
  int layer = 0;
  size_t layer_end = table.keys.size();

  while (head < table.keys.size() && !found.drop) {
    if (head == layer_end) {
      layer++;
      layer_end = table.keys.size();
      std::printf("layer %d: %zu states, %llu transitions, largest occupancy %d\n", layer,
                  table.keys.size(), (unsigned long long)transitions, found.max_q);
      std::fflush(stdout);
    }
    uint32_t from = head;
    State s = unpack(table.keys[head++]);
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
      if (table.insert(pack(n), from) && table.keys.size() >= max_states) {
        std::printf("UNDECIDED: state limit of %llu reached at layer %d\n",
                    (unsigned long long)max_states, layer);
        std::exit(2);
      }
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
                if (push && full && !take) {
                  if (!found.drop) {
                    found.drop = true;
                    found.drop_at = from;
                  }
                  continue;
                }
                int q = 0;
                for (int k = 0; k < s.q; k++) {
                  if (k == chosen) continue;
                  n.label[q] = s.label[k];
                  n.bank[q] = s.bank[k];
                  q++;
                }
                if (push) {
                  n.label[q] = push_label;
                  n.bank[q] = word;
                  q++;
                }
                n.q = q;
                n.busy = (q == 0 || !track_busy) ? 0 : (s.busy < 63 ? s.busy + 1 : 63);
                // ---------------- scheduler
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
              }
            }
          }
        }
      }
    }
  }

  if (found.drop) {
    std::printf("stopped at the first drop: %zu states, %llu transitions, %d layers\n",
                table.keys.size(), (unsigned long long)transitions, layer);
  } else {
    std::printf("fixed point: %zu states, %llu transitions, %d layers\n", table.keys.size(),
                (unsigned long long)transitions, layer);
  }
  std::printf("largest occupancy %d\n", found.max_q);
  std::printf("most words of one carrier held at once %d\n", found.max_same);
  if (track_busy) {
    std::printf("longest busy period %s%d cycles\n", found.max_busy == 63 ? "at least " : "", found.max_busy);
  }
  // Witness of the largest occupancy, from reset
  std::vector<uint32_t> path;
  for (uint32_t i = found.drop ? found.drop_at : found.max_at; i != 0xFFFFFFFFu; i = table.parent[i]) path.push_back(i);
  std::printf("witness (%zu states from a start state):\n", path.size());
  size_t shown = 0;
  for (auto it = path.rbegin(); it != path.rend(); ++it) {
    if (path.size() - shown <= 40) print_state("  ", table.keys[*it]);
    shown++;
  }
  if (found.drop) {
    std::printf("DROP: a word offered to a full queue of %d with no entry written\n", queue_entries);
    return 1;
  }
  std::printf("NO DROP: no reachable state offers a word to a full queue of %d with no entry written\n",
              queue_entries);
  if (found.max_q > bound) {
    std::printf("BOUND FAILS: occupancy %d is above the bound of %d\n", found.max_q, bound);
    return 1;
  }
  std::printf("BOUND HOLDS: occupancy at most %d in every reachable state\n", bound);
  if (track_busy && found.max_busy == 63) {
    std::printf("UNDECIDED: the busy count saturates\n");
    return 2;
  }
  return 0;
}
