#include "faults.hpp"

#include <algorithm>
#include <numeric>
#include <stdexcept>

const char *class_codes[CLASS_COUNT] = {"--", "DS", "DC", "UT", "UO", "UR", "UC", "BC", "BX", "AB", "ND"};

namespace {

struct UnionFind {
  std::vector<int> parent;
  explicit UnionFind(size_t size) : parent(size) { std::iota(parent.begin(), parent.end(), 0); }
  int find(int key) {
    while (parent[key] != key) {
      parent[key] = parent[parent[key]];
      key = parent[key];
    }
    return key;
  }
  void join(int a, int b) {
    a = find(a);
    b = find(b);
    if (a != b) parent[std::max(a, b)] = std::min(a, b);
  }
};

// Where two pre-classes meet in one equivalence class, the stronger statement about the fault wins.
int pre_rank(uint8_t pre) {
  switch (pre) {
    case PRE_CHAIN: return 0;
    case PRE_SIMULATE: return 1;
    case PRE_TEST_ENABLE: return 2;
    case PRE_CLOCK_OTHER: return 3;
    case PRE_NO_EFFECT: return 4;
    default: return 5;
  }
}

}  // namespace

FaultList build_faults(const Model &model) {
  const int total = (int)model.type.size();
  UnionFind classes((size_t)total * 2);

  // EQUIVALENCE
  // A fault on a gate input whose net feeds only that gate and no observation point is equivalent to the
  // output fault that it forces: either value through a buffer or inverter, the controlling value through
  // an AND or OR.
  auto single = [&](int node) {
    return model.fanout_start[node + 1] - model.fanout_start[node] == 1 && !model.observed[node];
  };
  for (int node = 0; node < total; node++) {
    int start = model.fanin_start[node], end = model.fanin_start[node + 1];
    switch (model.type[node]) {
      case BUF:
        if (single(model.fanins[start])) {
          classes.join(model.fanins[start] * 2, node * 2);
          classes.join(model.fanins[start] * 2 + 1, node * 2 + 1);
        }
        break;
      case NOT:
        if (single(model.fanins[start])) {
          classes.join(model.fanins[start] * 2, node * 2 + 1);
          classes.join(model.fanins[start] * 2 + 1, node * 2);
        }
        break;
      case AND:
        for (int position = start; position < end; position++)
          if (single(model.fanins[position])) classes.join(model.fanins[position] * 2, node * 2);
        break;
      case OR:
        for (int position = start; position < end; position++)
          if (single(model.fanins[position])) classes.join(model.fanins[position] * 2 + 1, node * 2 + 1);
        break;
      default:
        break;
    }
  }

  FaultList list;
  std::vector<int> index_of((size_t)total * 2, -1);
  list.site_fault[0].resize(model.sites.size());
  list.site_fault[1].resize(model.sites.size());
  for (size_t site = 0; site < model.sites.size(); site++) {
    for (int value = 0; value < 2; value++) {
      int key = model.sites[site].node * 2 + value;
      int root = classes.find(key);
      int &index = index_of[root];
      uint8_t pre = model.sites[site].pre[value];
      if (index < 0) {
        index = (int)list.faults.size();
        Fault fault;
        fault.node = root / 2;
        fault.value = (uint8_t)(root % 2);
        fault.region = model.sites[site].region;
        fault.instance = model.sites[site].instance;
        fault.pre = pre;
        list.faults.push_back(fault);
      } else if (pre_rank(pre) < pre_rank(list.faults[index].pre)) {
        list.faults[index].pre = pre;
      }
      list.faults[index].members++;
      list.faults[index].shared_net |= model.sites[site].shared_net;
      list.faults[index].cell_redundant |= model.sites[site].cell_redundant[value];
      list.site_fault[value][site] = index;
      list.uncollapsed++;
    }
  }
  return list;
}

FaultSimulator::FaultSimulator(const Model &model)
    : model(model), faulty(model.type.size()), stamp(model.type.size(), 0), queued(model.type.size(), 0),
      buckets(model.max_level + 2) {}

uint64_t FaultSimulator::detect(const std::vector<Value> &good, uint64_t used, int node, int value, bool stop_early) {
  Value forced = value ? Value{used, 0} : Value{0, used};
  const Value &original = good[node];
  if (forced == original) return 0;
  if (++epoch == 0) {
    std::fill(stamp.begin(), stamp.end(), 0);
    std::fill(queued.begin(), queued.end(), 0);
    epoch = 1;
  }
  uint64_t detected = 0;
  auto difference = [](const Value &a, const Value &b) { return (a.one & b.zero) | (a.zero & b.one); };

  faulty[node] = forced;
  stamp[node] = epoch;
  if (model.observed[node]) {
    detected |= difference(original, forced);
    if (detected && stop_early) return detected;
  }
  int lowest = model.max_level + 1, highest = 0;
  auto push_fanouts = [&](int from) {
    for (int position = model.fanout_start[from]; position < model.fanout_start[from + 1]; position++) {
      int next = model.fanouts[position];
      if (queued[next] == epoch) continue;
      queued[next] = epoch;
      int level = model.level[next];
      buckets[level].push_back(next);
      lowest = std::min(lowest, level);
      highest = std::max(highest, level);
    }
  };
  push_fanouts(node);

  Value inputs[64];
  for (int level = lowest; level <= highest; level++) {
    auto &bucket = buckets[level];
    for (size_t position = 0; position < bucket.size(); position++) {
      int current = bucket[position];
      int start = model.fanin_start[current], count = model.fanin_start[current + 1] - start;
      if (count > 64) throw std::runtime_error("node with more than 64 inputs");
      int local[64];
      for (int index = 0; index < count; index++) {
        int fanin = model.fanins[start + index];
        inputs[index] = stamp[fanin] == epoch ? faulty[fanin] : good[fanin];
        local[index] = index;
      }
      Value result = evaluate_node(model, current, inputs, local, count);
      result.one &= used;
      result.zero &= used;
      if (result == good[current]) continue;
      faulty[current] = result;
      stamp[current] = epoch;
      if (model.observed[current]) {
        detected |= difference(good[current], result);
        if (detected && stop_early) {
          for (int rest = level; rest <= highest; rest++) buckets[rest].clear();
          return detected;
        }
      }
      push_fanouts(current);
    }
    bucket.clear();
  }
  return detected;
}
