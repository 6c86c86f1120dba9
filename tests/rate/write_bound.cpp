#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <vector>

typedef unsigned __int128 key_t128;

const int DEPTH = 8;

// WRITE QUEUE STATE
// Only what the bank choice and the pops read is kept: per entry whether it writes, ends a
// frame and is already written, and its bank. Slots count modulo 4, because only the bank
// depends on them.
struct Entry {
  int write;
  int finish;
  int done;
  int bank;
};

struct Writer {
  Entry queue[DEPTH + 1];
  int count;
  int header;                                    // frame words so far, up to 3
  int in_frame;
  int dropping;
  int word;                                      // word count modulo 4
  int row;
  int alloc;
  int first;
};

struct State {
  Writer port[2];
};

key_t128 pack(const State &state) {
  key_t128 key = 0;
  for (int p = 0; p < 2; p++) {
    const Writer &w = state.port[p];
    key = (key << 4) | w.count;
    key = (key << 2) | w.header;
    key = (key << 1) | w.in_frame;
    key = (key << 1) | w.dropping;
    key = (key << 2) | w.word;
    key = (key << 2) | w.row;
    key = (key << 2) | w.alloc;
    key = (key << 2) | w.first;
    for (int e = 0; e < DEPTH; e++) {
      int value = 0;
      if (e < w.count) {
        const Entry &q = w.queue[e];
        value = 1 | (q.write << 1) | (q.finish << 2) | (q.done << 3) | (q.bank << 4);
      }
      key = (key << 6) | value;
    }
  }
  return key;
}

State unpack(key_t128 key) {
  State state;
  memset(&state, 0, sizeof(state));
  for (int p = 1; p >= 0; p--) {
    Writer &w = state.port[p];
    for (int e = DEPTH - 1; e >= 0; e--) {
      int value = (int)(key & 63);
      key >>= 6;
      w.queue[e] = {(value >> 1) & 1, (value >> 2) & 1, (value >> 3) & 1, (value >> 4) & 3};
    }
    w.first = (int)(key & 3);
    key >>= 2;
    w.alloc = (int)(key & 3);
    key >>= 2;
    w.row = (int)(key & 3);
    key >>= 2;
    w.word = (int)(key & 3);
    key >>= 2;
    w.dropping = (int)(key & 1);
    key >>= 1;
    w.in_frame = (int)(key & 1);
    key >>= 1;
    w.header = (int)(key & 3);
    key >>= 2;
    w.count = (int)(key & 15);
    key >>= 4;
  }
  return state;
}

// Banks are equivalent under rotation, so every state is kept with port 0's next slot in
// bank 0.
void rotate(State &state) {
  int turn = (4 - state.port[0].alloc) & 3;
  for (int p = 0; p < 2; p++) {
    Writer &w = state.port[p];
    w.alloc = (w.alloc + turn) & 3;
    w.row = (w.row + turn) & 3;
    w.first = (w.first + turn) & 3;
    for (int e = 0; e < w.count; e++) {
      if (w.queue[e].write) {
        w.queue[e].bank = (w.queue[e].bank + turn) & 3;
      }
    }
  }
}

// VISITED STATES
struct Visited {
  std::vector<key_t128> table;
  size_t used = 0;

  explicit Visited(size_t size) : table(size, 0) {}

  static uint64_t hash(key_t128 key) {
    uint64_t low = (uint64_t)key;
    uint64_t high = (uint64_t)(key >> 64);
    uint64_t value = low * 0x9E3779B97F4A7C15ULL ^ high * 0xC2B2AE3D27D4EB4FULL;
    value ^= value >> 29;
    value *= 0xBF58476D1CE4E5B9ULL;
    value ^= value >> 32;
    return value;
  }

  bool insert(key_t128 key) {
    key_t128 stored = key + 1;
    size_t index = hash(key) & (table.size() - 1);
    while (table[index] != 0) {
      if (table[index] == stored) {
        return false;
      }
      index = (index + 1) & (table.size() - 1);
    }
    table[index] = stored;
    used++;
    if (used * 10 > table.size() * 8) {
      fprintf(stderr, "write_bound: state table full at %zu states\n", used);
      exit(2);
    }
    return true;
  }
};

// PARSER BEATS
// The parser sends an SOF without an end, ends a frame normally only on its third word or
// later, and cuts any frame with an abort beat. A word that starts a slot may find the ring
// full, with or without the frame's end.
enum Beat { NONE, SOF, MIDDLE, LAST, ABORT, FULL_MIDDLE, FULL_LAST, BEATS };

bool take_beat(Writer &w, int beat, bool &push, Entry &entry) {
  push = false;
  entry = {0, 0, 0, 0};
  if (beat == NONE) {
    return true;
  }

  if (beat == SOF) {
    if (w.in_frame) {
      return false;
    }
    push = true;
    entry = {1, 0, 0, w.alloc};
    w.first = w.alloc;
    w.row = w.alloc;
    w.alloc = (w.alloc + 1) & 3;
    w.word = 1;
    w.header = 1;
    w.in_frame = 1;
    w.dropping = 0;
    return true;
  }

  if (!w.in_frame) {
    return false;
  }
  bool last = beat == LAST || beat == ABORT || beat == FULL_LAST;
  bool full = beat == FULL_MIDDLE || beat == FULL_LAST;
  if ((beat == LAST || beat == FULL_LAST) && w.header < 2) {
    return false;
  }
  if (full && w.word != 0) {
    return false;
  }
  if (w.dropping) {
    w.in_frame = !last;
    w.dropping = !last;
    w.header = w.header < 3 ? w.header + 1 : 3;
    return true;
  }

  push = true;
  w.in_frame = !last;
  if (beat == ABORT || full) {
    entry = {0, 1, 0, 0};
    w.alloc = (w.first + 1) & 3;
    w.dropping = full && !last;
    return true;
  }
  int row = w.row;
  if (w.word == 0) {
    row = w.alloc;
    w.row = w.alloc;
    w.alloc = (w.alloc + 1) & 3;
  }
  entry = {1, last, 0, (w.word + row) & 3};
  w.word = (w.word + 1) & 3;
  w.header = w.header < 3 ? w.header + 1 : 3;
  return true;
}

// BANK CHOICE AND POPS
// The same rules as the reorder buffer's bank arbitration. Returns false when a word
// arrives at a full queue.
bool arbitrate(State &state, const bool push[2], const Entry arriving[2], int wanted, bool fuller_first) {
  int free_banks = 0xF;
  int lead = fuller_first && state.port[1].count > state.port[0].count ? 1 : 0;
  for (int step = 0; step < 2; step++) {
    int p = step ^ lead;
    Writer &w = state.port[p];
    int open = w.count <= 2 ? free_banks & ~wanted : free_banks;
    bool need[3];
    for (int e = 0; e < 3; e++) {
      need[e] = w.count > e && w.queue[e].write && !w.queue[e].done;
    }
    int go = -1;
    for (int e = 0; e < 3 && go < 0; e++) {
      if (need[e] && (open >> w.queue[e].bank & 1)) {
        go = e;
      }
    }
    if (go >= 0) {
      free_banks &= ~(1 << w.queue[go].bank);
    }
    bool pop = w.count != 0 && (!need[0] || go == 0);
    bool second_ready = !need[1] || go == 1;
    bool pop_second = pop && w.count >= 2 && second_ready && !(w.queue[0].finish && w.queue[1].finish);
    if (go >= 1) {
      w.queue[go].done = 1;
    }

    int pops = (int)pop + (int)pop_second;
    for (int e = 0; e + pops < w.count; e++) {
      w.queue[e] = w.queue[e + pops];
    }
    w.count -= pops;
    if (push[p]) {
      if (w.count == DEPTH) {
        return false;
      }
      w.queue[w.count] = arriving[p];
      w.count++;
    }
  }
  return true;
}

// REPLAY
// Runs a trace of the reorder buffer's beats and reader banks through the same rules, and
// fails on the first cycle whose queue counts differ from the trace's.
int replay(const char *name) {
  FILE *file = fopen(name, "r");
  if (!file) {
    fprintf(stderr, "write_bound: cannot read %s\n", name);
    return 2;
  }
  State state;
  memset(&state, 0, sizeof(state));
  char line[256];
  long cycle = 0;
  long resets = 0;
  int largest[2] = {0, 0};
  while (fgets(line, sizeof(line), file)) {
    if (line[0] == '#') {
      continue;
    }
    cycle++;
    if (strncmp(line, "reset", 5) == 0) {
      memset(&state, 0, sizeof(state));
      resets++;
      continue;
    }
    int beat[2];
    int wanted;
    int count[2];
    if (sscanf(line, "%d %d %d %d %d", &beat[0], &beat[1], &wanted, &count[0], &count[1]) != 5) {
      fprintf(stderr, "write_bound: %s cycle %ld cannot be read\n", name, cycle);
      fclose(file);
      return 2;
    }
    if (count[0] != state.port[0].count || count[1] != state.port[1].count) {
      fprintf(stderr, "write_bound: %s cycle %ld: the RTL holds %d and %d words, the rules %d and %d\n", name, cycle,
              count[0], count[1], state.port[0].count, state.port[1].count);
      fclose(file);
      return 1;
    }
    bool push[2];
    Entry arriving[2];
    for (int p = 0; p < 2; p++) {
      if (!take_beat(state.port[p], beat[p], push[p], arriving[p])) {
        fprintf(stderr, "write_bound: %s cycle %ld: port %d beat kind %d is outside the search\n", name, cycle, p,
                beat[p]);
        fclose(file);
        return 1;
      }
      largest[p] = count[p] > largest[p] ? count[p] : largest[p];
    }
    if (!arbitrate(state, push, arriving, wanted, true)) {
      fprintf(stderr, "write_bound: %s cycle %ld: a word reaches a full queue\n", name, cycle);
      fclose(file);
      return 1;
    }
  }
  fclose(file);
  if (cycle == resets) {
    fprintf(stderr, "write_bound: %s holds no cycle out of reset\n", name);
    return 2;
  }
  printf("write_bound: %s: %ld cycles equal the rules, largest queues %d and %d words\n", name, cycle - resets,
         largest[0], largest[1]);
  return 0;
}

// SEARCH
// Every beat on each port in every cycle, and every reader request of at most two banks
// while a queue holds two words or fewer, from reset until no new state appears.
int main(int argc, char **argv) {
  if (argc == 3 && strcmp(argv[1], "replay") == 0) {
    return replay(argv[2]);
  }
  bool fuller_first = argc < 2 || strcmp(argv[1], "port0") != 0;
  Visited visited((size_t)1 << 26);
  std::vector<key_t128> frontier;
  std::vector<key_t128> next;
  State reset;
  memset(&reset, 0, sizeof(reset));
  visited.insert(pack(reset));
  frontier.push_back(pack(reset));
  int largest[2] = {0, 0};
  int depth = 0;

  while (!frontier.empty()) {
    next.clear();
    for (key_t128 key : frontier) {
      State state = unpack(key);
      for (int beat0 = 0; beat0 < BEATS; beat0++) {
        for (int beat1 = 0; beat1 < BEATS; beat1++) {
          State taken = state;
          bool push[2];
          Entry arriving[2];
          if (!take_beat(taken.port[0], beat0, push[0], arriving[0])
              || !take_beat(taken.port[1], beat1, push[1], arriving[1])) {
            continue;
          }
          bool reader_matters = taken.port[0].count <= 2 || taken.port[1].count <= 2;
          for (int wanted = 0; wanted < (reader_matters ? 16 : 1); wanted++) {
            if (__builtin_popcount(wanted) > 2) {
              continue;
            }
            State after = taken;
            if (!arbitrate(after, push, arriving, wanted, fuller_first)) {
              printf("write_bound: %s first: a word reaches a full %d-word queue %d cycles after reset\n",
                     fuller_first ? "fuller queue" : "port 0", DEPTH, depth + 1);
              return 1;
            }
            for (int p = 0; p < 2; p++) {
              largest[p] = after.port[p].count > largest[p] ? after.port[p].count : largest[p];
            }
            rotate(after);
            key_t128 packed = pack(after);
            if (visited.insert(packed)) {
              next.push_back(packed);
            }
          }
        }
      }
    }
    depth++;
    frontier.swap(next);
  }

  printf("write_bound: %s first: %zu states, all reached within %d cycles of reset; "
         "port 0 holds at most %d words and port 1 at most %d, of %d\n",
         fuller_first ? "fuller queue" : "port 0", visited.used, depth - 1, largest[0], largest[1], DEPTH);
  return 0;
}
