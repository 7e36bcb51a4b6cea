#include "shift.hpp"

#include <algorithm>
#include <fstream>
#include <sstream>
#include <stdexcept>
#include <unordered_map>

Chains read_chains(const std::string &path, const Model &model) {
  std::ifstream in(path);
  if (!in) throw std::runtime_error("cannot read " + path);
  std::unordered_map<std::string, int> index;
  for (size_t flop = 0; flop < model.flop_names.size(); flop++) index[model.flop_names[flop]] = (int)flop;
  Chains chains;
  std::vector<int> seen(model.flop_names.size(), 0);
  std::string line;
  while (std::getline(in, line)) {
    std::istringstream fields(line);
    std::vector<std::string> words;
    for (std::string word; fields >> word;) words.push_back(word);
    if (words.size() == 2 && words[0] == "chain") {
      chains.flops.emplace_back();
      chains.output.emplace_back();
      continue;
    }
    if (words.size() < 8 || words[1] != "flop" || !std::isdigit((unsigned char)words[0][0])) continue;
    if (chains.flops.empty()) throw std::runtime_error(path + ": flop before the first chain");
    auto found = index.find(words[2]);
    if (found == index.end()) throw std::runtime_error(path + ": flop " + words[2] + " is not in the model");
    seen[found->second]++;
    chains.flops.back().push_back(found->second);
    chains.output.back().push_back((uint8_t)(words[7] == "1"));
  }
  for (size_t flop = 0; flop < seen.size(); flop++)
    if (seen[flop] != 1) throw std::runtime_error(path + ": flop " + model.flop_names[flop] + " appears " + std::to_string(seen[flop]) + " times");
  for (auto &chain : chains.flops) chains.longest = std::max(chains.longest, (int)chain.size());
  return chains;
}

ShiftGrader::ShiftGrader(const Model &model, const Chains &chains, const Pattern &first) : model(model), chains(chains) {
  const int flops = (int)model.flop_state.size();
  chain_of.assign(flops, -1);
  position_of.assign(flops, 0);
  for (size_t chain = 0; chain < chains.flops.size(); chain++)
    for (size_t position = 0; position < chains.flops[chain].size(); position++) {
      chain_of[chains.flops[chain][position]] = (int)chain;
      position_of[chains.flops[chain][position]] = (int)position + 1;
    }

  // CLOCK GATES OF EACH FLOP
  // The observed value of a gated flop is a mux on its clock enable, an AND of the gates on its clock path.
  std::unordered_map<int, int> gate_of_open;
  for (size_t gate = 0; gate < model.gate_open.size(); gate++) gate_of_open[model.gate_open[gate]] = (int)gate;
  gate_of_test.assign(model.type.size(), -1);
  for (size_t gate = 0; gate < model.gate_test.size(); gate++) gate_of_test[model.gate_test[gate]] = (int)gate;
  gates_of_flop.resize(flops);
  flops_of_gate.resize(model.gate_open.size());
  for (int flop = 0; flop < flops; flop++) {
    int observe = model.flop_observe[flop];
    if (model.type[observe] != MUX) continue;
    std::vector<int> work{model.fanins[model.fanin_start[observe]]};
    while (!work.empty()) {
      int node = work.back();
      work.pop_back();
      auto found = gate_of_open.find(node);
      if (found != gate_of_open.end()) {
        gates_of_flop[flop].push_back(found->second);
        flops_of_gate[found->second].push_back(flop);
        continue;
      }
      if (model.type[node] == BUF || model.type[node] == AND)
        for (int position = model.fanin_start[node]; position < model.fanin_start[node + 1]; position++)
          work.push_back(model.fanins[position]);
    }
  }

  // SHIFT VALUES
  // The resets are held inactive and every other functional input at 0; scan_en and test_mode are 1.
  shift_constant.assign(model.type.size(), -1);
  for (size_t node = 0; node < model.type.size(); node++) {
    if (model.type[node] == CONST0) shift_constant[node] = 0;
    if (model.type[node] == CONST1) shift_constant[node] = 1;
  }
  for (size_t input = 0; input < model.pi_node.size(); input++) {
    const std::string &name = model.pi_names[input];
    shift_constant[model.pi_node[input]] = name == "rst_core_n" || name == "rst_reg_n" || name == "rst_n";
  }
  for (int node : model.test_mode_nodes) shift_constant[node] = 1;
  for (int node : model.scan_en_nodes) shift_constant[node] = 1;
  for (int node : model.scan_in_nodes) shift_constant[node] = -1;

  // SCAN_IN STREAMS
  // The chain test's 0011 on every chain, then the first pattern's load, padding first on shorter chains.
  const int longest = chains.longest;
  input.assign(chains.flops.size(), std::vector<uint8_t>(2 * longest, 0));
  for (size_t chain = 0; chain < chains.flops.size(); chain++) {
    int length = (int)chains.flops[chain].size();
    for (int cycle = 0; cycle < longest; cycle++) {
      input[chain][cycle] = (cycle % 4) >= 2;
      int position = longest - cycle;
      if (position <= length)
        input[chain][longest + cycle] = first.get(chains.flops[chain][position - 1]) ^ chains.output[chain][position - 1];
    }
  }
}

// The good block's bit at a position after CYCLE shift edges from an unknown start: 2 where unknown.
int ShiftGrader::good_bit(int chain, int position, int cycle) const {
  int column = cycle - position;
  return column < 0 ? 2 : input[chain][column];
}

bool ShiftGrader::detects(int fault_node, int fault_value) {
  // GATES TURNED OFF
  std::vector<int> gates;
  std::vector<std::pair<int, int>> work{{fault_node, fault_value}};
  while (!work.empty()) {
    auto [node, value] = work.back();
    work.pop_back();
    if (gate_of_test[node] >= 0 && value == 0) gates.push_back(gate_of_test[node]);
    for (int position = model.fanout_start[node]; position < model.fanout_start[node + 1]; position++) {
      int next = model.fanouts[position];
      if (model.type[next] == BUF) work.push_back({next, value});
      else if (model.type[next] == NOT) work.push_back({next, value ^ 1});
    }
  }
  std::sort(gates.begin(), gates.end());
  gates.erase(std::unique(gates.begin(), gates.end()), gates.end());
  if (gates.empty()) return false;

  // AFFECTED CHAINS AND ENABLE CONES
  std::vector<int> affected;
  std::unordered_map<int, int> slot_of_chain;
  for (int gate : gates)
    for (int flop : flops_of_gate[gate])
      if (!slot_of_chain.count(chain_of[flop])) {
        slot_of_chain[chain_of[flop]] = (int)affected.size();
        affected.push_back(chain_of[flop]);
      }
  std::vector<int> cone;
  {
    std::unordered_map<int, bool> in_cone;
    for (int gate : gates) {
      std::vector<int> stack{model.gate_enable[gate]};
      while (!stack.empty()) {
        int node = stack.back();
        stack.pop_back();
        if (in_cone.count(node)) continue;
        in_cone[node] = true;
        cone.push_back(node);
        if (model.type[node] == FLOP || model.type[node] == PI) continue;
        for (int position = model.fanin_start[node]; position < model.fanin_start[node + 1]; position++)
          stack.push_back(model.fanins[position]);
      }
    }
    std::sort(cone.begin(), cone.end(), [&](int a, int b) { return model.level[a] < model.level[b]; });
  }
  // A bit is 0, 1, or an unknown value with a name (3 and up): a flop's power-up value, or the value of a flop
  // whose gate's enable was unknown in a cycle. A named value keeps its name as the shift moves it, so the same
  // name seen at scan_out against good bits 0 and 1 is a detection.
  const int UNKNOWN = 2;
  std::vector<std::vector<int>> state(affected.size());
  for (size_t slot = 0; slot < affected.size(); slot++) {
    state[slot].assign(chains.flops[affected[slot]].size() + 1, UNKNOWN);
    for (size_t position = 1; position < state[slot].size(); position++) state[slot][position] = 2 + (int)position;
  }
  int next_name = 3 + chains.longest;
  std::unordered_map<long, int> seen;
  std::vector<uint8_t> hold(model.flop_state.size(), 0);
  std::unordered_map<int, Value> values;
  const int longest = chains.longest;

  for (int cycle = 0; cycle < 2 * longest; cycle++) {
    // Observe the chain test's unload at scan_out before each edge of the second load.
    if (cycle >= longest) {
      for (size_t slot = 0; slot < affected.size(); slot++) {
        int length = (int)chains.flops[affected[slot]].size();
        int good = good_bit(affected[slot], length, cycle);
        int faulty = state[slot][length];
        if (good == UNKNOWN || faulty == UNKNOWN) continue;
        if (faulty < UNKNOWN) {
          if (faulty != good) return true;
          continue;
        }
        long name = (long)slot << 32 | faulty;
        auto found = seen.find(name);
        if (found == seen.end()) seen[name] = good;
        else if (found->second != good) return true;
      }
    }

    // Each turned-off gate's enable from the present state
    for (int node : cone) {
      Value value;
      uint8_t type = model.type[node];
      if (type == FLOP) {
        int flop = model.argument[node];
        int chain = chain_of[flop], position = position_of[flop];
        auto found = slot_of_chain.find(chain);
        int bit = found != slot_of_chain.end() ? state[found->second][position] : good_bit(chain, position, cycle);
        if (bit < UNKNOWN) bit ^= chains.output[chain][position - 1];
        value = bit >= UNKNOWN ? Value{} : bit ? Value{1, 0} : Value{0, 1};
      } else if (shift_constant[node] >= 0 && model.fanin_start[node + 1] == model.fanin_start[node]) {
        value = shift_constant[node] ? Value{1, 0} : Value{0, 1};
      } else if (type == BUF || type == NOT || type == AND || type == OR || type == XOR || type == MUX) {
        Value inputs[64];
        int local[64];
        int start = model.fanin_start[node], count = model.fanin_start[node + 1] - start;
        for (int index = 0; index < count && index < 64; index++) {
          inputs[index] = values[model.fanins[start + index]];
          local[index] = index;
        }
        value = evaluate_node(model, node, inputs, local, count);
        value.one &= 1;
        value.zero &= 1;
      } else if (shift_constant[node] >= 0) {
        value = shift_constant[node] ? Value{1, 0} : Value{0, 1};
      }
      values[node] = value;
    }
    for (int gate : gates) {
      const Value &open = values[model.gate_enable[gate]];
      uint8_t held = open.zero ? 1 : open.one ? 0 : 2;
      for (int flop : flops_of_gate[gate]) {
        if (held == 1 || (held == 2 && hold[flop] == 0)) hold[flop] = held;
      }
    }

    // Shift the affected chains, the held flops keeping their bits
    for (size_t slot = 0; slot < affected.size(); slot++) {
      int chain = affected[slot];
      auto &bits = state[slot];
      const auto &members = chains.flops[chain];
      for (int position = (int)members.size(); position >= 1; position--) {
        int incoming = position == 1 ? input[chain][cycle] : bits[position - 1];
        uint8_t held = hold[members[position - 1]];
        if (held == 0) bits[position] = incoming;
        else if (held == 2 && bits[position] != incoming) bits[position] = next_name++;
      }
    }
    for (int gate : gates)
      for (int flop : flops_of_gate[gate]) hold[flop] = 0;
  }
  return false;
}
