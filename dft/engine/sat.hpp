// Test generation for one fault as a satisfiability problem over its cones.
#pragma once

#include <cstdint>
#include <vector>

#include "model.hpp"

enum class Setting {
  TEST,        // the test setup: register files unknown, test_mode 1, scan_en 0
  FREE_MACROS, // register file outputs free, test constants kept
  FREE_ALL     // register file outputs and test constants free
};

enum class Outcome { TESTABLE, UNTESTABLE, ABORTED, TOO_LARGE };

struct Cube {
  std::vector<int> inputs;     // flop index, or flop count + primary input index
  std::vector<uint8_t> values;
};

class Generator {
 public:
  Generator(const Model &model, int conflict_limit, int cone_limit);
  // With ASSIGNED (one entry an input, -1 for free), the inputs that a pattern already sets are held.
  Outcome generate(int node, int value, Setting setting, Cube *cube, const int8_t *assigned = nullptr);
  void set_conflict_limit(int limit) { conflict_limit = limit; }

 private:
  const Model &model;
  int conflict_limit, cone_limit;
  std::vector<uint8_t> may_be_unknown_test, may_be_unknown_free;
  std::vector<uint32_t> mark_cone, mark_closure, mark_required;
  std::vector<int> slot;  // position of a node in the current closure
  std::vector<int> good_one, good_zero, faulty_one, faulty_zero;
  uint32_t epoch = 0;
  std::vector<uint8_t> is_test_constant;
  std::vector<uint8_t> preferred;
};
