// Stuck-at fault list, equivalence collapsing and the fault simulator.
#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "model.hpp"
#include "simulate.hpp"

// Fault classes of the report
enum FaultClass : uint8_t {
  UNDECIDED = 0,
  DETECTED_CAPTURE,    // DS: detected by a capture pattern in simulation
  DETECTED_CHAIN,      // DC: detected by the chain test (shift path, shift clock, scan enable stuck off)
  STRUCTURE_TIED,      // UT: tied to its stuck value
  STRUCTURE_UNOBSERVED,  // UO: no path to a scan flop or an output
  STRUCTURE_REDUNDANT,   // UR: proven untestable with every input free
  STRUCTURE_CLOCK,       // UC: a clock that reaches only register files or non-scan cells
  SETUP_CONSTANT,      // BC: blocked by test_mode, scan_en or the clock constants
  SETUP_UNKNOWN,       // BX: blocked by a register file's unknown output
  ABORTED,             // AB: the solver reached its conflict limit, or the grader left the fault undecided
  UNDETECTED,          // ND: none of the above
  CLASS_COUNT
};

extern const char *class_codes[CLASS_COUNT];

struct Fault {
  int node;           // injection node of the collapsed fault
  uint8_t value;
  uint8_t region;
  uint8_t pre;
  uint8_t fault_class = UNDECIDED;
  uint8_t note = 0;   // cause within the class, for the report
  int pattern = -1;   // first detecting pattern
  int members = 0;    // uncollapsed faults in this class
  int instance = -1;  // partition instance of the representative, -1 for the spine
  bool shared_net = false;
  bool cell_redundant = false;  // a member pin leaves its cell's outputs as they are
};

struct FaultList {
  std::vector<Fault> faults;           // collapsed
  std::vector<int> site_fault[2];      // site, value: collapsed fault index
  int uncollapsed = 0;
};

FaultList build_faults(const Model &model);

// Event-driven single-fault propagation over 64 patterns; returns the detecting slots, or the first ones
// found when stop_early is set.
class FaultSimulator {
 public:
  explicit FaultSimulator(const Model &model);
  uint64_t detect(const std::vector<Value> &good, uint64_t used, int node, int value, bool stop_early);

 private:
  const Model &model;
  std::vector<Value> faulty;
  std::vector<uint32_t> stamp, queued;
  uint32_t epoch = 0;
  std::vector<std::vector<int>> buckets;
};
