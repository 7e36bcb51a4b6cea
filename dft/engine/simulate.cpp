#include "simulate.hpp"

void simulate_good(const Model &model, const std::vector<const Pattern *> &patterns, std::vector<Value> &values) {
  const int total = (int)model.type.size();
  values.assign(total, Value());
  const int flops = (int)model.flop_state.size();
  const int count = (int)patterns.size();
  uint64_t used = count == 64 ? ~0ull : ((1ull << count) - 1);

  // SOURCES
  for (int flop = 0; flop < flops; flop++) {
    uint64_t word = 0;
    for (int slot = 0; slot < count; slot++) word |= (uint64_t)patterns[slot]->get(flop) << slot;
    values[model.flop_state[flop]] = {word & used, ~word & used};
  }
  for (size_t input = 0; input < model.pi_node.size(); input++) {
    uint64_t word = 0;
    for (int slot = 0; slot < count; slot++) word |= (uint64_t)patterns[slot]->get(flops + (int)input) << slot;
    values[model.pi_node[input]] = {word & used, ~word & used};
  }

  // LOGIC
  for (int node : model.order) {
    uint8_t type = model.type[node];
    if (type == FLOP || type == PI) continue;
    int start = model.fanin_start[node];
    values[node] = evaluate_node(model, node, values.data(), &model.fanins[start], model.fanin_start[node + 1] - start);
    values[node].one &= used;
    values[node].zero &= used;
  }
}
