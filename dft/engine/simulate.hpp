// Three-valued, 64-pattern parallel simulation: a node holds one word of known ones and one of known zeros.
#pragma once

#include <cstdint>
#include <vector>

#include "model.hpp"

struct Value {
  uint64_t one = 0, zero = 0;
  bool operator==(const Value &other) const { return one == other.one && zero == other.zero; }
  bool operator!=(const Value &other) const { return !(*this == other); }
};

// A pattern: one bit a flop then one bit a primary input, in model order.
struct Pattern {
  std::vector<uint64_t> bits;
  bool get(int index) const { return (bits[index >> 6] >> (index & 63)) & 1; }
  void set(int index, bool value) {
    if (value) bits[index >> 6] |= 1ull << (index & 63);
    else bits[index >> 6] &= ~(1ull << (index & 63));
  }
};

inline Value evaluate_node(const Model &model, int node, const Value *values, const int *fanin, int count) {
  Value result;
  switch (model.type[node]) {
    case CONST0: result.zero = ~0ull; break;
    case CONST1: result.one = ~0ull; break;
    case BUF: result = values[fanin[0]]; break;
    case NOT: result.one = values[fanin[0]].zero; result.zero = values[fanin[0]].one; break;
    case AND:
      result.one = ~0ull;
      for (int index = 0; index < count; index++) {
        result.one &= values[fanin[index]].one;
        result.zero |= values[fanin[index]].zero;
      }
      break;
    case OR:
      result.zero = ~0ull;
      for (int index = 0; index < count; index++) {
        result.one |= values[fanin[index]].one;
        result.zero &= values[fanin[index]].zero;
      }
      break;
    case XOR: {
      const Value &a = values[fanin[0]], &b = values[fanin[1]];
      result.one = (a.one & b.zero) | (a.zero & b.one);
      result.zero = (a.one & b.one) | (a.zero & b.zero);
      break;
    }
    case MUX: {
      const Value &select = values[fanin[0]], &low = values[fanin[1]], &high = values[fanin[2]];
      result.one = (select.one & high.one) | (select.zero & low.one) | (low.one & high.one);
      result.zero = (select.one & high.zero) | (select.zero & low.zero) | (low.zero & high.zero);
      break;
    }
    default: break;  // XSRC, CLKNET: unknown; FLOP and PI are set by the caller
  }
  return result;
}

// Good-machine simulation of up to 64 patterns.
void simulate_good(const Model &model, const std::vector<const Pattern *> &patterns, std::vector<Value> &values);
