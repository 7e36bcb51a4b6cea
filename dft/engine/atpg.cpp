// Stuck-at pattern generator and fault grader for the capture cycle of a full-scan level.
#include <sys/resource.h>

#include <algorithm>
#include <atomic>
#include <cstdarg>
#include <chrono>
#include <cstdio>
#include <cstring>
#include <fstream>
#include <functional>
#include <map>
#include <sstream>
#include <stdexcept>
#include <string>
#include <thread>
#include <unordered_set>
#include <vector>

#include "faults.hpp"
#include "model.hpp"
#include "sat.hpp"
#include "shift.hpp"
#include "simulate.hpp"

namespace {

struct Options {
  std::string top, out;
  std::vector<std::string> subs;
  int threads = 8;
  uint64_t seed = 1;
  int random_blocks = 8;
  int random_min_detections = 200;  // a random block that finds fewer new faults ends the random phase
  int random_keep = 16;             // a random pattern is kept when it is the first to detect this many faults
  int batch = 2048;
  int open_patterns = 4096;
  int flush_patterns = 1024;  // open patterns are closed and graded once there are this many
  int conflicts = 2000;
  int second_conflicts = 20000;   // the second round's limit for faults that aborted
  int cone_limit = 400000;
  bool compact = true;
  bool write_patterns = true;
  std::string chains;  // chain description, for the chain test's grading of clock-gate test enables
};

double seconds_since(std::chrono::steady_clock::time_point start) {
  return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
}

long peak_memory_mb() {
  struct rusage usage;
  getrusage(RUSAGE_SELF, &usage);
  return usage.ru_maxrss / 1024;
}

void log(const char *format, ...) __attribute__((format(printf, 1, 2)));
std::chrono::steady_clock::time_point run_start;
void log(const char *format, ...) {
  va_list arguments;
  va_start(arguments, format);
  std::printf("[%7.1f s] ", seconds_since(run_start));
  std::vprintf(format, arguments);
  std::printf("\n");
  std::fflush(stdout);
  va_end(arguments);
}

// Static split of [0, count) over the threads, so that every result lands in the same place on every run.
void parallel_for(int threads, int count, const std::function<void(int thread, int begin, int end)> &work) {
  if (threads <= 1 || count < threads * 4) {
    work(0, 0, count);
    return;
  }
  std::vector<std::thread> pool;
  int chunk = (count + threads - 1) / threads;
  for (int thread = 0; thread < threads; thread++) {
    int begin = thread * chunk, end = std::min(count, begin + chunk);
    if (begin >= end) break;
    pool.emplace_back(work, thread, begin, end);
  }
  for (auto &worker : pool) worker.join();
}

uint64_t mix(uint64_t value) {
  value += 0x9e3779b97f4a7c15ull;
  value = (value ^ (value >> 30)) * 0xbf58476d1ce4e5b9ull;
  value = (value ^ (value >> 27)) * 0x94d049bb133111ebull;
  return value ^ (value >> 31);
}

Pattern random_pattern(int inputs, uint64_t seed, uint64_t number) {
  Pattern pattern;
  pattern.bits.resize((inputs + 63) / 64);
  for (size_t word = 0; word < pattern.bits.size(); word++) pattern.bits[word] = mix(seed * 0x100000001b3ull + number * 7919 + word);
  if (inputs % 64) pattern.bits.back() &= (1ull << (inputs % 64)) - 1;
  return pattern;
}

// Three-valued values of every node with no pattern applied: FREE leaves the test constants unknown too.
std::vector<int8_t> constant_values(const Model &model, bool free) {
  std::vector<Value> values(model.type.size());
  std::vector<uint8_t> test_constant(model.type.size(), 0);
  for (int node : model.test_mode_nodes) test_constant[node] = 1;
  for (int node : model.scan_en_nodes) test_constant[node] = 1;
  for (int node : model.scan_in_nodes) test_constant[node] = 1;
  for (int node : model.order) {
    uint8_t type = model.type[node];
    if (type == FLOP || type == PI || (free && test_constant[node])) continue;
    int start = model.fanin_start[node];
    values[node] = evaluate_node(model, node, values.data(), &model.fanins[start], model.fanin_start[node + 1] - start);
    values[node].one &= 1;
    values[node].zero &= 1;
  }
  std::vector<int8_t> result(model.type.size(), -1);
  for (size_t node = 0; node < values.size(); node++) {
    if (values[node].one) result[node] = 1;
    else if (values[node].zero) result[node] = 0;
  }
  return result;
}

struct Run {
  Options options;
  Model model;
  FaultList list;
  std::vector<Pattern> patterns;
  std::vector<FaultSimulator> simulators;
  int inputs = 0;
  int random_patterns = 0;
  std::map<std::string, double> times;
  std::map<std::string, long> counters;

  std::vector<int> undecided() const {
    std::vector<int> result;
    for (size_t index = 0; index < list.faults.size(); index++)
      if (list.faults[index].fault_class == UNDECIDED) result.push_back((int)index);
    return result;
  }

  // Simulates PATTERNS (at most 64, numbered from FIRST) against the given faults and marks the detected ones.
  // Returns the number of faults that each pattern is the first to detect.
  std::vector<uint64_t> detections(const std::vector<const Pattern *> &block, const std::vector<int> &targets) {
    std::vector<Value> good;
    simulate_good(model, block, good);
    uint64_t used = block.size() == 64 ? ~0ull : ((1ull << block.size()) - 1);
    std::vector<uint64_t> masks(targets.size(), 0);
    parallel_for(options.threads, (int)targets.size(), [&](int thread, int begin, int end) {
      for (int index = begin; index < end; index++) {
        const Fault &fault = list.faults[targets[index]];
        masks[index] = simulators[thread].detect(good, used, fault.node, fault.value, true);
      }
    });
    return masks;
  }

  std::vector<int> grade(const std::vector<const Pattern *> &block, int first, const std::vector<int> &targets,
                         bool mark) {
    std::vector<uint64_t> masks = detections(block, targets);
    std::vector<int> firsts(block.size(), 0);
    for (size_t index = 0; index < targets.size(); index++) {
      if (!masks[index]) continue;
      int slot = __builtin_ctzll(masks[index]);
      firsts[slot]++;
      if (mark) {
        Fault &fault = list.faults[targets[index]];
        fault.fault_class = DETECTED_CAPTURE;
        fault.pattern = first + slot;
      }
    }
    return firsts;
  }
};

void classify_structure(Run &run) {
  Model &model = run.model;
  auto start = std::chrono::steady_clock::now();

  // PRE-CLASSES FROM THE MODEL WRITER
  for (Fault &fault : run.list.faults) {
    switch (fault.pre) {
      case PRE_CHAIN: fault.fault_class = DETECTED_CHAIN; break;
      case PRE_NO_EFFECT: fault.fault_class = SETUP_CONSTANT; fault.note = 1; break;
      case PRE_MACRO_CLOCK: fault.fault_class = STRUCTURE_CLOCK; break;
      case PRE_TEST_ENABLE: fault.fault_class = UNDETECTED; fault.note = 1; break;
      case PRE_CLOCK_OTHER: fault.fault_class = UNDETECTED; fault.note = 2; break;
      default: break;
    }
  }

  // OBSERVABILITY
  std::vector<uint8_t> observable(model.type.size(), 0);
  for (auto iterator = model.order.rbegin(); iterator != model.order.rend(); ++iterator) {
    int node = *iterator;
    if (model.observed[node]) observable[node] = 1;
    if (!observable[node]) continue;
    for (int position = model.fanin_start[node]; position < model.fanin_start[node + 1]; position++)
      observable[model.fanins[position]] = 1;
  }

  // CONSTANTS
  std::vector<int8_t> free_constant = constant_values(model, true);
  std::vector<int8_t> setup_constant = constant_values(model, false);
  for (Fault &fault : run.list.faults) {
    if (fault.fault_class != UNDECIDED) continue;
    if (fault.cell_redundant) {
      fault.fault_class = STRUCTURE_REDUNDANT;
      fault.note = 2;
      continue;
    }
    if (free_constant[fault.node] == fault.value) fault.fault_class = STRUCTURE_TIED;
    else if (!observable[fault.node]) {
      // What the unobserved fault reaches: a register file input (1), a non-scan cell input (2) or nothing (3).
      fault.fault_class = STRUCTURE_UNOBSERVED;
      bool macro = false, other = false;
      std::vector<int> work{fault.node};
      for (size_t head = 0; head < work.size() && work.size() < 100000; head++) {
        int node = work[head];
        macro |= model.sink_kind[node] == 'M';
        other |= model.sink_kind[node] == 'N';
        for (int position = model.fanout_start[node]; position < model.fanout_start[node + 1]; position++)
          work.push_back(model.fanouts[position]);
      }
      fault.note = macro ? 1 : other ? 2 : 3;
    }
    else if (setup_constant[fault.node] == fault.value) fault.fault_class = SETUP_CONSTANT;
  }
  run.times["structure"] = seconds_since(start);
}

void random_phase(Run &run) {
  auto start = std::chrono::steady_clock::now();
  int kept_total = 0;
  for (int block_number = 0; block_number < run.options.random_blocks; block_number++) {
    std::vector<int> targets = run.undecided();
    if (targets.empty()) break;
    std::vector<Pattern> block;
    for (int slot = 0; slot < 64; slot++) block.push_back(random_pattern(run.inputs, run.options.seed, block_number * 64 + slot));
    std::vector<const Pattern *> pointers;
    for (auto &pattern : block) pointers.push_back(&pattern);
    std::vector<int> firsts = run.grade(pointers, 0, targets, false);

    // Keep the patterns that are first to detect enough faults, then grade the kept ones for real.
    std::vector<const Pattern *> kept;
    for (int slot = 0; slot < 64; slot++)
      if (firsts[slot] >= run.options.random_keep) kept.push_back(pointers[slot]);
    int before = (int)targets.size();
    if (!kept.empty()) {
      run.grade(kept, (int)run.patterns.size(), targets, true);
      for (auto *pattern : kept) run.patterns.push_back(*pattern);
    }
    int found = before - (int)run.undecided().size();
    kept_total += (int)kept.size();
    log("random block %d: %zu patterns kept, %d faults detected, %zu left", block_number, kept.size(), found,
        run.undecided().size());
    if (found < run.options.random_min_detections) break;
  }
  run.random_patterns = (int)run.patterns.size();
  run.times["random"] = seconds_since(start);
}

struct OpenPattern {
  std::vector<int8_t> assigned;
  int cubes = 0;
};

bool fits(const OpenPattern &open, const Cube &cube) {
  for (size_t index = 0; index < cube.inputs.size(); index++) {
    int8_t current = open.assigned[cube.inputs[index]];
    if (current >= 0 && current != cube.values[index]) return false;
  }
  return true;
}

void place(OpenPattern &open, const Cube &cube) {
  for (size_t index = 0; index < cube.inputs.size(); index++) open.assigned[cube.inputs[index]] = (int8_t)cube.values[index];
  open.cubes++;
}

void deterministic_phase(Run &run) {
  auto start = std::chrono::steady_clock::now();
  Model &model = run.model;
  std::vector<Generator> generators;
  for (int thread = 0; thread < run.options.threads; thread++)
    generators.emplace_back(model, run.options.conflicts, run.options.cone_limit);
  std::vector<uint8_t> targeted(run.list.faults.size(), 0);
  std::vector<uint8_t> untestable(run.list.faults.size(), 0);
  std::vector<OpenPattern> open;
  std::vector<std::vector<int>> open_targets;
  long cubes = 0, cube_bits = 0, failed = 0, retries = 0, merged = 0;

  // TARGET ORDER
  // Spine faults and the first partition instance's faults alternate, so that every pattern takes cubes of
  // both; the other instances come last, since most of their faults fall to the first instance's cubes.
  std::vector<int> order;
  {
    std::vector<std::vector<int>> groups(model.instance_count + 1);
    for (size_t index = 0; index < run.list.faults.size(); index++)
      groups[run.list.faults[index].instance + 1].push_back((int)index);
    size_t longest = std::max(groups[0].size(), groups.size() > 1 ? groups[1].size() : 0);
    for (size_t position = 0; position < longest; position++)
      for (int group = 0; group < std::min(2, (int)groups.size()); group++)
        if (position < groups[group].size()) order.push_back(groups[group][position]);
    for (size_t group = 2; group < groups.size(); group++) order.insert(order.end(), groups[group].begin(), groups[group].end());
  }

  std::vector<uint8_t> skipped(run.list.faults.size(), 0);
  auto fill = [&]() {
    std::vector<Pattern> filled;
    for (size_t index = 0; index < open.size(); index++) {
      Pattern pattern = random_pattern(run.inputs, run.options.seed ^ 0x5a5a5a5aull, run.patterns.size() + index + 1000000);
      for (int input = 0; input < run.inputs; input++)
        if (open[index].assigned[input] >= 0) pattern.set(input, open[index].assigned[input]);
      filled.push_back(pattern);
    }
    return filled;
  };

  // The open patterns, filled as they stand, are simulated against the faults not yet targeted, and the ones
  // that they detect are passed over until the patterns are closed. A passed-over fault that the closed
  // patterns miss is targeted later.
  auto probe = [&]() {
    std::vector<Pattern> filled = fill();
    std::vector<int> targets;
    for (size_t position = 0; position < order.size() && (int)targets.size() < run.options.batch * 8; position++) {
      int index = order[position];
      if (run.list.faults[index].fault_class == UNDECIDED && !targeted[index] && !skipped[index]) targets.push_back(index);
    }
    for (size_t first = 0; first < filled.size(); first += 64) {
      std::vector<const Pattern *> block;
      for (size_t index = first; index < std::min(filled.size(), first + 64); index++) block.push_back(&filled[index]);
      std::vector<uint64_t> masks = run.detections(block, targets);
      std::vector<int> rest;
      for (size_t index = 0; index < targets.size(); index++) {
        if (masks[index]) skipped[targets[index]] = 1;
        else rest.push_back(targets[index]);
      }
      targets.swap(rest);
    }
  };

  auto flush = [&]() {
    if (open.empty()) return;
    std::vector<Pattern> filled = fill();
    std::vector<int> targets = run.undecided();
    std::fill(skipped.begin(), skipped.end(), 0);
    for (size_t first = 0; first < filled.size(); first += 64) {
      std::vector<const Pattern *> pointers;
      for (size_t index = first; index < std::min(filled.size(), first + 64); index++) pointers.push_back(&filled[index]);
      run.grade(pointers, (int)run.patterns.size(), targets, true);
      for (size_t index = first; index < std::min(filled.size(), first + 64); index++) run.patterns.push_back(filled[index]);
      std::vector<int> rest;
      for (int fault : targets)
        if (run.list.faults[fault].fault_class == UNDECIDED) rest.push_back(fault);
      targets.swap(rest);
    }
    for (auto &list : open_targets)
      for (int fault : list)
        if (run.list.faults[fault].fault_class == UNDECIDED) {
          run.list.faults[fault].fault_class = UNDETECTED;
          run.list.faults[fault].note = 3;
          failed++;
        }
    open.clear();
    open_targets.clear();
  };

  auto round = [&]() {
    while (true) {
      std::vector<int> batch;
      for (size_t position = 0; position < order.size() && (int)batch.size() < run.options.batch; position++) {
        int index = order[position];
        if (run.list.faults[index].fault_class == UNDECIDED && !targeted[index] && !skipped[index]) batch.push_back(index);
      }
      if (batch.empty()) {
        if (open.empty()) break;
        flush();
        continue;
      }
      for (int fault : batch) targeted[fault] = 1;

      std::vector<Outcome> outcomes(batch.size());
      std::vector<Cube> found(batch.size());
      parallel_for(run.options.threads, (int)batch.size(), [&](int thread, int begin, int end) {
        for (int index = begin; index < end; index++) {
          const Fault &fault = run.list.faults[batch[index]];
          outcomes[index] = generators[thread].generate(fault.node, fault.value, Setting::TEST, &found[index]);
        }
      });

      for (size_t index = 0; index < batch.size(); index++) {
        Fault &fault = run.list.faults[batch[index]];
        if (outcomes[index] == Outcome::UNTESTABLE) {
          untestable[batch[index]] = 1;
          fault.fault_class = SETUP_UNKNOWN;  // refined below
          continue;
        }
        if (outcomes[index] == Outcome::ABORTED || outcomes[index] == Outcome::TOO_LARGE) {
          fault.fault_class = ABORTED;
          fault.note = outcomes[index] == Outcome::TOO_LARGE ? 1 : 0;
          continue;
        }
        Cube cube = found[index];
        cubes++;
        cube_bits += (long)cube.inputs.size();
        int chosen = -1;
        for (size_t slot = 0; slot < open.size() && chosen < 0; slot++)
          if (fits(open[slot], cube)) chosen = (int)slot;

        // No open pattern takes the cube as it is: ask for a test that keeps each of the newest open patterns'
        // bits, one pattern a thread, and take the oldest pattern that gives one.
        if (chosen < 0 && !open.empty()) {
          std::vector<std::pair<int, int>> candidates;
          for (size_t slot = 0; slot < open.size(); slot++) {
            int conflicts = 0;
            for (size_t bit = 0; bit < cube.inputs.size(); bit++) {
              int8_t current = open[slot].assigned[cube.inputs[bit]];
              conflicts += current >= 0 && current != cube.values[bit];
            }
            candidates.push_back({conflicts, (int)slot});
          }
          int tries = std::min((int)open.size(), run.options.threads);
          std::partial_sort(candidates.begin(), candidates.begin() + tries, candidates.end());
          std::vector<Outcome> retry(tries);
          std::vector<Cube> retry_cube(tries);
          std::vector<std::thread> pool;
          for (int attempt = 0; attempt < tries; attempt++) {
            int slot = candidates[attempt].second;
            pool.emplace_back([&, attempt, slot]() {
              retry[attempt] = generators[attempt].generate(fault.node, fault.value, Setting::TEST, &retry_cube[attempt],
                                                            open[slot].assigned.data());
            });
          }
          for (auto &worker : pool) worker.join();
          retries += tries;
          for (int attempt = 0; attempt < tries && chosen < 0; attempt++) {
            if (retry[attempt] != Outcome::TESTABLE) continue;
            chosen = candidates[attempt].second;
            cube = retry_cube[attempt];
            merged++;
          }
        }
        if (chosen < 0) {
          if ((int)open.size() >= run.options.open_patterns) flush();
          open.push_back({std::vector<int8_t>(run.inputs, -1), 0});
          open_targets.emplace_back();
          chosen = (int)open.size() - 1;
        }
        place(open[chosen], cube);
        open_targets[chosen].push_back(batch[index]);

        // The partition instances are equal, so a cube inside one instance's flops is tried in the others too.
        int instance = -1;
        bool inside = true;
        for (int input : cube.inputs) {
          if (input >= (int)model.flop_state.size()) { inside = false; break; }
          int owner = model.flop_instance[input];
          if (owner < 0 || (instance >= 0 && owner != instance)) { inside = false; break; }
          instance = owner;
        }
        if (inside && instance >= 0) {
          for (int other = 0; other < model.instance_count; other++) {
            if (other == instance) continue;
            Cube copy;
            for (size_t bit = 0; bit < cube.inputs.size(); bit++) {
              copy.inputs.push_back(model.instance_flop_base[other] + model.flop_local[cube.inputs[bit]]);
              copy.values.push_back(cube.values[bit]);
            }
            if (fits(open[chosen], copy)) place(open[chosen], copy);
          }
        }
      }
      if ((int)open.size() >= run.options.flush_patterns) flush();
      else probe();
      log("deterministic batch: %zu faults, %zu open, %zu patterns, %zu left", batch.size(), open.size(), run.patterns.size(),
          run.undecided().size());
    }
  };

  // ROUNDS
  // Faults that reach the conflict limit are tried once more with a higher limit.
  round();
  std::vector<int> aborted;
  for (size_t index = 0; index < run.list.faults.size(); index++)
    if (run.list.faults[index].fault_class == ABORTED && run.list.faults[index].note == 0) aborted.push_back((int)index);
  run.counters["aborted_first_round"] = (long)aborted.size();
  if (!aborted.empty() && run.options.second_conflicts > 0) {
    for (int index : aborted) {
      run.list.faults[index].fault_class = UNDECIDED;
      targeted[index] = 0;
    }
    for (auto &generator : generators) generator.set_conflict_limit(run.options.second_conflicts);
    std::vector<int> second;
    for (int index : order)
      if (run.list.faults[index].fault_class == UNDECIDED && !targeted[index]) second.push_back(index);
    order.swap(second);
    round();
  }
  run.counters["cubes"] = cubes;
  run.counters["cube_bits"] = cube_bits;
  run.counters["cube_failures"] = failed;
  run.counters["merge_attempts"] = retries;
  run.counters["merged_by_solver"] = merged;
  run.times["deterministic"] = seconds_since(start);

  // UNTESTABLE IN THE TEST SETUP: WHY
  // A proof that does not end within the second round's limit leaves the fault in the setup's class.
  for (auto &generator : generators) generator.set_conflict_limit(run.options.second_conflicts);
  auto refine_start = std::chrono::steady_clock::now();
  std::vector<int> list;
  for (size_t index = 0; index < untestable.size(); index++)
    if (untestable[index]) list.push_back((int)index);
  std::vector<uint8_t> result(list.size(), 0), undecided(list.size(), 0);
  parallel_for(run.options.threads, (int)list.size(), [&](int thread, int begin, int end) {
    for (int index = begin; index < end; index++) {
      const Fault &fault = run.list.faults[list[index]];
      // Untestable with every input free is redundant; otherwise the register files' outputs alone, freed,
      // tell whether they or the test constants block the fault. An undecided proof keeps the fault in the
      // test setup's class, which stays in the coverage's denominator.
      Outcome all = generators[thread].generate(fault.node, fault.value, Setting::FREE_ALL, nullptr);
      if (all == Outcome::UNTESTABLE) {
        result[index] = STRUCTURE_REDUNDANT;
        continue;
      }
      Outcome macros = generators[thread].generate(fault.node, fault.value, Setting::FREE_MACROS, nullptr);
      result[index] = macros == Outcome::UNTESTABLE ? SETUP_CONSTANT : SETUP_UNKNOWN;
      undecided[index] = all != Outcome::TESTABLE || (macros != Outcome::TESTABLE && macros != Outcome::UNTESTABLE);
    }
  });
  for (size_t index = 0; index < list.size(); index++) {
    Fault &fault = run.list.faults[list[index]];
    fault.fault_class = result[index];
    if (fault.fault_class == STRUCTURE_REDUNDANT && fault.shared_net) fault.note = 1;
    if (undecided[index]) fault.note = 2;
  }

  // Faults blocked by the test constants that reach a clock gate's enable: the gates are open in capture.
  std::vector<uint8_t> enable_input(model.type.size(), 0);
  for (int node : model.gate_enable) enable_input[node] = 1;
  for (Fault &fault : run.list.faults) {
    if (fault.fault_class != SETUP_CONSTANT || fault.note) continue;
    std::vector<int> work{fault.node};
    std::unordered_set<int> seen{fault.node};
    for (size_t head = 0; head < work.size() && work.size() < 200000; head++) {
      int node = work[head];
      if (enable_input[node]) {
        fault.note = 3;
        break;
      }
      for (int position = model.fanout_start[node]; position < model.fanout_start[node + 1]; position++)
        if (seen.insert(model.fanouts[position]).second) work.push_back(model.fanouts[position]);
    }
  }
  run.times["untestable"] = seconds_since(refine_start);
}

// Every detected fault is simulated again with the one pattern that it is credited to.
long verify(Run &run) {
  std::vector<std::vector<int>> by_pattern(run.patterns.size());
  for (size_t index = 0; index < run.list.faults.size(); index++) {
    const Fault &fault = run.list.faults[index];
    if (fault.fault_class == DETECTED_CAPTURE) by_pattern.at(fault.pattern).push_back((int)index);
  }
  long failures = 0;
  for (size_t first = 0; first < run.patterns.size(); first += 64) {
    std::vector<const Pattern *> block;
    std::vector<int> targets, slots;
    for (size_t index = first; index < std::min(run.patterns.size(), first + 64); index++) {
      block.push_back(&run.patterns[index]);
      for (int fault : by_pattern[index]) {
        targets.push_back(fault);
        slots.push_back((int)(index - first));
      }
    }
    std::vector<Value> good;
    simulate_good(run.model, block, good);
    uint64_t used = block.size() == 64 ? ~0ull : ((1ull << block.size()) - 1);
    std::vector<uint8_t> missed(targets.size(), 0);
    parallel_for(run.options.threads, (int)targets.size(), [&](int thread, int begin, int end) {
      for (int index = begin; index < end; index++) {
        const Fault &fault = run.list.faults[targets[index]];
        uint64_t mask = run.simulators[thread].detect(good, used, fault.node, fault.value, false);
        missed[index] = !((mask >> slots[index]) & 1);
      }
    });
    for (size_t index = 0; index < targets.size(); index++) {
      if (!missed[index]) continue;
      if (failures < 5) log("verify: fault at node %d stuck-at %d not detected by its pattern %d", run.list.faults[targets[index]].node,
                            run.list.faults[targets[index]].value, run.list.faults[targets[index]].pattern);
      failures++;
    }
  }
  return failures;
}

// Reverse-order fault simulation: a pattern that detects no fault first, going backwards, is dropped.
void compact(Run &run) {
  auto start = std::chrono::steady_clock::now();
  run.counters["verify_failures_before_compaction"] = verify(run);
  std::vector<int> detected;
  for (size_t index = 0; index < run.list.faults.size(); index++)
    if (run.list.faults[index].fault_class == DETECTED_CAPTURE) {
      detected.push_back((int)index);
      run.list.faults[index].fault_class = UNDECIDED;
    }
  std::vector<uint8_t> keep(run.patterns.size(), 0);
  std::vector<int> owner(run.list.faults.size(), -1);
  for (int end = (int)run.patterns.size(); end > 0; end -= 64) {
    int begin = std::max(0, end - 64);
    std::vector<const Pattern *> block;
    for (int index = end - 1; index >= begin; index--) block.push_back(&run.patterns[index]);
    std::vector<int> targets;
    for (int fault : detected)
      if (run.list.faults[fault].fault_class == UNDECIDED) targets.push_back(fault);
    run.grade(block, 0, targets, true);
    for (int fault : targets) {
      Fault &entry = run.list.faults[fault];
      if (entry.fault_class != DETECTED_CAPTURE) continue;
      int pattern = end - 1 - entry.pattern;
      entry.pattern = pattern;
      keep[pattern] = 1;
    }
  }
  std::vector<int> renumber(run.patterns.size(), -1);
  std::vector<Pattern> kept;
  for (size_t index = 0; index < run.patterns.size(); index++) {
    if (!keep[index]) continue;
    renumber[index] = (int)kept.size();
    kept.push_back(std::move(run.patterns[index]));
  }
  int lost = 0;
  for (int fault : detected) {
    Fault &entry = run.list.faults[fault];
    if (entry.fault_class != DETECTED_CAPTURE) {
      entry.fault_class = UNDETECTED;
      entry.note = 4;
      lost++;
      continue;
    }
    entry.pattern = renumber[entry.pattern];
  }
  log("compaction: %zu of %zu patterns kept, %d faults lost", kept.size(), run.patterns.size(), lost);
  run.counters["patterns_before_compaction"] = (long)run.patterns.size();
  run.patterns = std::move(kept);
  run.times["compaction"] = seconds_since(start);
}

// A clock gate's test enable stuck low leaves the gate to its functional enable in shift too. The chain test,
// shifted with that enable evaluated from the chains' contents in every cycle, grades these faults.
void grade_test_enables(Run &run) {
  std::vector<int> targets;
  for (size_t index = 0; index < run.list.faults.size(); index++) {
    const Fault &fault = run.list.faults[index];
    if (fault.fault_class == UNDETECTED && fault.note == 1) targets.push_back((int)index);
  }
  if (run.options.chains.empty() || run.patterns.empty()) {
    log("test enables: %zu faults left undetected, no chain description given", targets.size());
    return;
  }
  auto start = std::chrono::steady_clock::now();
  Chains chains = read_chains(run.options.chains, run.model);
  ShiftGrader grader(run.model, chains, run.patterns[0]);
  std::vector<uint8_t> found(targets.size(), 0);
  parallel_for(run.options.threads, (int)targets.size(), [&](int, int begin, int end) {
    for (int index = begin; index < end; index++) {
      const Fault &fault = run.list.faults[targets[index]];
      found[index] = grader.detects(fault.node, fault.value);
    }
  });
  // One that the chain test does not show is left undecided: the patterns' own loads and captures, which
  // the gate would also disturb, are not followed, so the grader makes no claim about it.
  long detected = 0;
  for (size_t index = 0; index < targets.size(); index++) {
    Fault &fault = run.list.faults[targets[index]];
    if (!found[index]) {
      fault.fault_class = ABORTED;
      fault.note = 2;
      continue;
    }
    fault.fault_class = DETECTED_CHAIN;
    fault.note = 1;
    fault.pattern = -1;
    detected++;
  }
  run.counters["test_enable_faults"] = (long)targets.size();
  run.counters["test_enable_detected_by_chain_test"] = detected;
  run.times["test_enables"] = seconds_since(start);
  log("test enables: %ld of %zu detected by the chain test", detected, targets.size());
}

void write_bits(std::ofstream &file, const std::vector<uint8_t> &bits) {
  std::vector<uint8_t> bytes((bits.size() + 7) / 8, 0);
  for (size_t index = 0; index < bits.size(); index++)
    if (bits[index]) bytes[index >> 3] |= (uint8_t)(1u << (index & 7));
  file.write((const char *)bytes.data(), (std::streamsize)bytes.size());
}

std::string json_string(const std::string &text) {
  std::string result = "\"";
  for (char character : text) {
    if (character == '"' || character == '\\') result += '\\';
    result += character;
  }
  return result + "\"";
}

void write_outputs(Run &run) {
  Model &model = run.model;
  const std::string &out = run.options.out;
  const int flops = (int)model.flop_state.size();
  const int inputs = (int)model.pi_node.size();
  const int outputs = (int)model.po_node.size();

  if (run.options.write_patterns) {
    std::ofstream load(out + "/load.bits", std::ios::binary), capture_value(out + "/capture_value.bits", std::ios::binary),
        capture_known(out + "/capture_known.bits", std::ios::binary), pi(out + "/pi.bits", std::ios::binary),
        po_value(out + "/po_value.bits", std::ios::binary), po_known(out + "/po_known.bits", std::ios::binary);
    long masked = 0;
    for (size_t first = 0; first < run.patterns.size(); first += 64) {
      std::vector<const Pattern *> block;
      for (size_t index = first; index < std::min(run.patterns.size(), first + 64); index++) block.push_back(&run.patterns[index]);
      std::vector<Value> good;
      simulate_good(model, block, good);
      for (size_t slot = 0; slot < block.size(); slot++) {
        const Pattern &pattern = *block[slot];
        std::vector<uint8_t> bits(flops), value(flops), known(flops);
        for (int flop = 0; flop < flops; flop++) {
          bits[flop] = pattern.get(flop);
          const Value &next = good[model.flop_observe[flop]];
          value[flop] = (next.one >> slot) & 1;
          known[flop] = ((next.one | next.zero) >> slot) & 1;
          masked += !known[flop];
        }
        write_bits(load, bits);
        write_bits(capture_value, value);
        write_bits(capture_known, known);
        std::vector<uint8_t> pi_bits(inputs), out_value(outputs), out_known(outputs);
        for (int input = 0; input < inputs; input++) pi_bits[input] = pattern.get(flops + input);
        for (int output = 0; output < outputs; output++) {
          const Value &result = good[model.po_node[output]];
          out_value[output] = (result.one >> slot) & 1;
          out_known[output] = ((result.one | result.zero) >> slot) & 1;
          masked += !out_known[output];
        }
        write_bits(pi, pi_bits);
        write_bits(po_value, out_value);
        write_bits(po_known, out_known);
      }
    }
    run.counters["masked_bits"] = masked;

    std::ofstream json(out + "/patterns.json");
    json << "{\"level\": " << json_string(model.level_name) << ", \"patterns\": " << run.patterns.size() << ",\n\"flops\": [";
    for (int flop = 0; flop < flops; flop++) json << (flop ? ",\n" : "\n") << json_string(model.flop_names[flop]);
    json << "],\n\"inputs\": [";
    for (int input = 0; input < inputs; input++) json << (input ? ", " : "") << json_string(model.pi_names[input]);
    json << "],\n\"outputs\": [";
    for (int output = 0; output < outputs; output++) json << (output ? ", " : "") << json_string(model.po_names[output]);
    json << "]}\n";
  }

  // FAULT LIST
  std::ofstream list(out + "/faults.txt");
  list << "# value class.cause pattern site; one line per uncollapsed fault, with its collapsed class's pattern\n";
  for (size_t site = 0; site < model.sites.size(); site++) {
    for (int value = 0; value < 2; value++) {
      const Fault &fault = run.list.faults[run.list.site_fault[value][site]];
      list << "sa" << value << ' ' << class_codes[fault.fault_class];
      if (fault.note) list << '.' << (int)fault.note;
      list << ' ' << fault.pattern << ' ' << model.sites[site].name << '\n';
    }
  }

  // COVERAGE
  // counts[region][class], collapsed and uncollapsed
  long collapsed[2][CLASS_COUNT] = {}, uncollapsed[2][CLASS_COUNT] = {};
  std::map<std::string, long> notes;
  for (const Fault &fault : run.list.faults) {
    collapsed[fault.region][fault.fault_class]++;
    uncollapsed[fault.region][fault.fault_class] += fault.members;
    if (fault.note) notes[std::string(class_codes[fault.fault_class]) + "." + std::to_string(fault.note)]++;
  }
  std::ofstream json(out + "/coverage.json");
  json << "{\"level\": " << json_string(model.level_name) << ",\n";
  json << "\"patterns\": " << run.patterns.size() << ", \"random_patterns\": " << run.random_patterns << ",\n";
  json << "\"flops\": " << flops << ", \"inputs\": " << inputs << ", \"outputs\": " << outputs << ",\n";
  json << "\"faults_uncollapsed\": " << run.list.uncollapsed << ", \"faults_collapsed\": " << run.list.faults.size() << ",\n";
  for (int kind = 0; kind < 2; kind++) {
    json << (kind ? "\"uncollapsed\"" : "\"collapsed\"") << ": {";
    for (int region = 0; region < 2; region++) {
      json << (region ? ", " : "") << (region ? "\"partitions\"" : "\"spine\"") << ": {";
      for (int code = 1; code < CLASS_COUNT; code++)
        json << (code > 1 ? ", " : "") << json_string(class_codes[code]) << ": " << (kind ? uncollapsed : collapsed)[region][code];
      json << "}";
    }
    json << "},\n";
  }
  json << "\"notes\": {";
  bool first = true;
  for (auto &entry : notes) {
    json << (first ? "" : ", ") << json_string(entry.first) << ": " << entry.second;
    first = false;
  }
  json << "},\n\"counters\": {";
  first = true;
  for (auto &entry : run.counters) {
    json << (first ? "" : ", ") << json_string(entry.first) << ": " << entry.second;
    first = false;
  }
  json << "},\n\"seconds\": {";
  first = true;
  for (auto &entry : run.times) {
    json << (first ? "" : ", ") << json_string(entry.first) << ": " << entry.second;
    first = false;
  }
  json << "},\n\"threads\": " << run.options.threads << ", \"seed\": " << run.options.seed << ", \"conflict_limit\": "
       << run.options.conflicts << ", \"second_conflict_limit\": " << run.options.second_conflicts
       << ", \"peak_memory_mb\": " << peak_memory_mb() << "}\n";
}

Options parse(int argc, char **argv) {
  Options options;
  for (int index = 1; index < argc; index++) {
    std::string flag = argv[index];
    auto next = [&]() -> std::string {
      if (index + 1 >= argc) throw std::runtime_error("missing value after " + flag);
      return argv[++index];
    };
    if (flag == "--model") options.top = next();
    else if (flag == "--sub") options.subs.push_back(next());
    else if (flag == "--out") options.out = next();
    else if (flag == "--threads") options.threads = std::stoi(next());
    else if (flag == "--seed") options.seed = std::stoull(next());
    else if (flag == "--random-blocks") options.random_blocks = std::stoi(next());
    else if (flag == "--random-min") options.random_min_detections = std::stoi(next());
    else if (flag == "--random-keep") options.random_keep = std::stoi(next());
    else if (flag == "--batch") options.batch = std::stoi(next());
    else if (flag == "--open-patterns") options.open_patterns = std::stoi(next());
    else if (flag == "--flush-patterns") options.flush_patterns = std::stoi(next());
    else if (flag == "--conflicts") options.conflicts = std::stoi(next());
    else if (flag == "--second-conflicts") options.second_conflicts = std::stoi(next());
    else if (flag == "--cone-limit") options.cone_limit = std::stoi(next());
    else if (flag == "--no-compaction") options.compact = false;
    else if (flag == "--grade-only") options.write_patterns = false;
    else if (flag == "--chains") options.chains = next();
    else throw std::runtime_error("unknown option " + flag);
  }
  if (options.top.empty() || options.out.empty()) throw std::runtime_error("--model and --out are required");
  return options;
}

}  // namespace

int main(int argc, char **argv) {
  run_start = std::chrono::steady_clock::now();
  try {
    Run run;
    run.options = parse(argc, argv);
    ModuleFile top = read_module(run.options.top);
    std::vector<ModuleFile> subs;
    for (auto &path : run.options.subs) subs.push_back(read_module(path));
    run.model = link_model(top, subs);
    run.inputs = run.model.inputs();
    log("model %s: %zu nodes, %d levels, %zu flops, %zu inputs, %zu outputs, %zu sites", run.model.level_name.c_str(),
        run.model.type.size(), run.model.max_level, run.model.flop_state.size(), run.model.pi_node.size(),
        run.model.po_node.size(), run.model.sites.size());
    run.list = build_faults(run.model);
    log("faults: %d uncollapsed, %zu collapsed", run.list.uncollapsed, run.list.faults.size());
    for (int thread = 0; thread < run.options.threads; thread++) run.simulators.emplace_back(run.model);

    classify_structure(run);
    log("structure: %zu faults left to test", run.undecided().size());
    random_phase(run);
    deterministic_phase(run);
    if (run.options.compact) compact(run);
    grade_test_enables(run);
    write_outputs(run);
    log("done: %zu patterns, peak memory %ld MB", run.patterns.size(), peak_memory_mb());
  } catch (const std::exception &error) {
    std::fprintf(stderr, "atpg: %s\n", error.what());
    return 1;
  }
  return 0;
}
