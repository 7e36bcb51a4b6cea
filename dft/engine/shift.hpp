// The chain test in shift, for faults that turn a clock gate's test enable off: the gate then follows its
// functional enable while the chains shift, and the flops behind it hold whenever that enable is low.
#pragma once

#include <string>
#include <vector>

#include "model.hpp"
#include "simulate.hpp"

struct Chains {
  std::vector<std::vector<int>> flops;      // flop indexes, scan_in side first
  std::vector<std::vector<uint8_t>> output; // polarity of each flop's QN against the bit applied at scan_in
  int longest = 0;
};

// Reads the chain description that the layout's trace writes; every scan flop of the model must be on it.
Chains read_chains(const std::string &path, const Model &model);

class ShiftGrader {
 public:
  // FIRST is the first pattern, whose load follows the chain test and carries its unload.
  ShiftGrader(const Model &model, const Chains &chains, const Pattern &first);

  // Whether the chain test tells the fault from the good block at scan_out; false when the fault turns no
  // test enable off.
  bool detects(int node, int value);

 private:
  const Model &model;
  const Chains &chains;
  std::vector<int> chain_of, position_of;        // of each flop
  std::vector<std::vector<int>> gates_of_flop;   // clock gates on each flop's clock path
  std::vector<std::vector<int>> flops_of_gate;
  std::vector<int> gate_of_test;                 // test enable node: gate index, else -1
  std::vector<int8_t> shift_constant;            // node value in shift where it is fixed, else -1
  std::vector<std::vector<uint8_t>> input;       // chain, shift cycle: bit applied at scan_in (two loads)
  int good_bit(int chain, int position, int cycle) const;
};
