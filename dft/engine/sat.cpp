#include "sat.hpp"

#include <algorithm>
#include <cadical.hpp>

namespace {

const int TRUE_LITERAL = 1;
const int FALSE_LITERAL = -1;

// Clause writer with constant folding. A node's value is a pair of literals (known one, known zero); a node
// that can never be unknown has zero = -one.
class Encoder {
 public:
  explicit Encoder(CaDiCaL::Solver &solver) : solver(solver) {
    solver.add(TRUE_LITERAL);
    solver.add(0);
  }
  int fresh() { return ++variables; }

  int all(std::vector<int> inputs) {
    std::vector<int> kept;
    for (int literal : inputs) {
      if (literal == FALSE_LITERAL) return FALSE_LITERAL;
      if (literal == TRUE_LITERAL) continue;
      kept.push_back(literal);
    }
    std::sort(kept.begin(), kept.end());
    kept.erase(std::unique(kept.begin(), kept.end()), kept.end());
    for (size_t index = 1; index < kept.size(); index++)
      if (std::binary_search(kept.begin(), kept.end(), -kept[index])) return FALSE_LITERAL;
    if (kept.empty()) return TRUE_LITERAL;
    if (kept.size() == 1) return kept[0];
    int output = fresh();
    for (int literal : kept) {
      solver.add(-output);
      solver.add(literal);
      solver.add(0);
    }
    solver.add(output);
    for (int literal : kept) solver.add(-literal);
    solver.add(0);
    return output;
  }

  int any(std::vector<int> inputs) {
    for (int &literal : inputs) literal = -literal;
    return -all(inputs);
  }

  int exclusive(int a, int b) {
    if (a == FALSE_LITERAL) return b;
    if (b == FALSE_LITERAL) return a;
    if (a == TRUE_LITERAL) return -b;
    if (b == TRUE_LITERAL) return -a;
    if (a == b) return FALSE_LITERAL;
    if (a == -b) return TRUE_LITERAL;
    int output = fresh();
    int clauses[4][3] = {{-output, a, b}, {-output, -a, -b}, {output, -a, b}, {output, a, -b}};
    for (auto &clause : clauses) {
      for (int literal : clause) solver.add(literal);
      solver.add(0);
    }
    return output;
  }

  int variables = 1;

 private:
  CaDiCaL::Solver &solver;
};

struct Pair {
  int one, zero;
};

}  // namespace

Generator::Generator(const Model &model, int conflict_limit, int cone_limit)
    : model(model), conflict_limit(conflict_limit), cone_limit(cone_limit) {
  const size_t total = model.type.size();
  mark_cone.assign(total, 0);
  mark_closure.assign(total, 0);
  mark_required.assign(total, 0);
  slot.assign(total, -1);
  good_one.assign(total, 0);
  good_zero.assign(total, 0);
  faulty_one.assign(total, 0);
  faulty_zero.assign(total, 0);
  is_test_constant.assign(total, 0);
  for (int node : model.test_mode_nodes) is_test_constant[node] = 1;
  for (int node : model.scan_en_nodes) is_test_constant[node] = 1;
  for (int node : model.scan_in_nodes) is_test_constant[node] = 1;

  // Preferred value of each flop and input: the one that is not controlling at most of the AND and OR gates
  // that it reaches through buffers and inverters. It is the solver's first guess, so that a test leaves
  // global controls such as a registered reset at their quiet value unless the fault needs otherwise.
  preferred.assign(total, 0);
  for (int node = 0; node < (int)total; node++) {
    if (model.type[node] != FLOP && model.type[node] != PI) continue;
    long controlling[2] = {0, 0};
    std::vector<std::pair<int, int>> work{{node, 0}};
    for (size_t head = 0; head < work.size() && work.size() < 200000; head++) {
      auto [current, parity] = work[head];
      for (int position = model.fanout_start[current]; position < model.fanout_start[current + 1]; position++) {
        int next = model.fanouts[position];
        uint8_t type = model.type[next];
        if (type == BUF) work.push_back({next, parity});
        else if (type == NOT) work.push_back({next, parity ^ 1});
        else if (type == AND) controlling[parity]++;
        else if (type == OR) controlling[parity ^ 1]++;
      }
    }
    preferred[node] = controlling[1] < controlling[0] ? 1 : 0;
  }

  // Nodes that can be unknown in each setting: below a register file output or a clock net.
  may_be_unknown_test.assign(total, 0);
  may_be_unknown_free.assign(total, 0);
  for (int node : model.order) {
    uint8_t type = model.type[node];
    if (type == XSRC) may_be_unknown_test[node] = 1;
    if (type == CLKNET) may_be_unknown_test[node] = may_be_unknown_free[node] = 1;
    for (int position = model.fanin_start[node]; position < model.fanin_start[node + 1]; position++) {
      int fanin = model.fanins[position];
      may_be_unknown_test[node] |= may_be_unknown_test[fanin];
      may_be_unknown_free[node] |= may_be_unknown_free[fanin];
    }
  }
}

Outcome Generator::generate(int fault_node, int fault_value, Setting setting, Cube *cube, const int8_t *assigned) {
  if (++epoch == 0) {
    std::fill(mark_cone.begin(), mark_cone.end(), 0);
    std::fill(mark_closure.begin(), mark_closure.end(), 0);
    std::fill(mark_required.begin(), mark_required.end(), 0);
    epoch = 1;
  }
  const auto &unknown = setting == Setting::TEST ? may_be_unknown_test : may_be_unknown_free;

  // FANOUT CONE
  std::vector<int> cone{fault_node};
  mark_cone[fault_node] = epoch;
  std::vector<int> observed;
  for (size_t head = 0; head < cone.size(); head++) {
    int node = cone[head];
    if (model.observed[node]) observed.push_back(node);
    for (int position = model.fanout_start[node]; position < model.fanout_start[node + 1]; position++) {
      int next = model.fanouts[position];
      if (mark_cone[next] == epoch) continue;
      mark_cone[next] = epoch;
      cone.push_back(next);
    }
    if ((int)cone.size() > cone_limit) return Outcome::TOO_LARGE;
  }
  if (observed.empty()) return Outcome::UNTESTABLE;

  // FANIN CLOSURE
  std::vector<int> closure;
  for (int node : cone) {
    mark_closure[node] = epoch;
    closure.push_back(node);
  }
  for (size_t head = 0; head < closure.size(); head++) {
    int node = closure[head];
    for (int position = model.fanin_start[node]; position < model.fanin_start[node + 1]; position++) {
      int fanin = model.fanins[position];
      if (mark_closure[fanin] == epoch) continue;
      mark_closure[fanin] = epoch;
      closure.push_back(fanin);
    }
    if ((int)closure.size() > cone_limit * 4) return Outcome::TOO_LARGE;
  }
  std::sort(closure.begin(), closure.end(), [&](int a, int b) {
    return model.level[a] != model.level[b] ? model.level[a] < model.level[b] : a < b;
  });

  CaDiCaL::Solver solver;
  Encoder encode(solver);

  auto encode_node = [&](int node, bool faulty_copy) -> Pair {
    auto input = [&](int fanin) -> Pair {
      if (faulty_copy && mark_cone[fanin] == epoch) return {faulty_one[fanin], faulty_zero[fanin]};
      return {good_one[fanin], good_zero[fanin]};
    };
    bool dual = unknown[node];
    int start = model.fanin_start[node], end = model.fanin_start[node + 1];
    switch (model.type[node]) {
      case CONST0:
      case CONST1: {
        if (setting == Setting::FREE_ALL && is_test_constant[node]) {
          int variable = encode.fresh();
          return {variable, -variable};
        }
        return model.type[node] == CONST1 ? Pair{TRUE_LITERAL, FALSE_LITERAL} : Pair{FALSE_LITERAL, TRUE_LITERAL};
      }
      case PI:
      case FLOP: {
        int variable = encode.fresh();
        return {variable, -variable};
      }
      case XSRC:
        if (setting == Setting::TEST) return {FALSE_LITERAL, FALSE_LITERAL};
        {
          int variable = encode.fresh();
          return {variable, -variable};
        }
      case CLKNET:
        return {FALSE_LITERAL, FALSE_LITERAL};
      case BUF:
        return input(model.fanins[start]);
      case NOT: {
        Pair a = input(model.fanins[start]);
        return {a.zero, a.one};
      }
      case AND:
      case OR: {
        std::vector<int> ones, zeros;
        for (int position = start; position < end; position++) {
          Pair a = input(model.fanins[position]);
          ones.push_back(a.one);
          zeros.push_back(a.zero);
        }
        if (model.type[node] == AND) {
          int one = encode.all(ones);
          return {one, dual ? encode.any(zeros) : -one};
        }
        int one = encode.any(ones);
        return {one, dual ? encode.all(zeros) : -one};
      }
      case XOR: {
        Pair a = input(model.fanins[start]), b = input(model.fanins[start + 1]);
        if (!dual) {
          int one = encode.exclusive(a.one, b.one);
          return {one, -one};
        }
        return {encode.any({encode.all({a.one, b.zero}), encode.all({a.zero, b.one})}),
                encode.any({encode.all({a.one, b.one}), encode.all({a.zero, b.zero})})};
      }
      case MUX: {
        Pair select = input(model.fanins[start]), low = input(model.fanins[start + 1]), high = input(model.fanins[start + 2]);
        if (!dual) {
          int one = encode.any({encode.all({select.one, high.one}), encode.all({select.zero, low.one})});
          return {one, -one};
        }
        return {encode.any({encode.all({select.one, high.one}), encode.all({select.zero, low.one}),
                            encode.all({low.one, high.one})}),
                encode.any({encode.all({select.one, high.zero}), encode.all({select.zero, low.zero}),
                            encode.all({low.zero, high.zero})})};
      }
    }
    return {FALSE_LITERAL, FALSE_LITERAL};
  };

  // GOOD AND FAULTY MACHINES
  for (int node : closure) {
    Pair pair = encode_node(node, false);
    good_one[node] = pair.one;
    good_zero[node] = pair.zero;
  }
  for (int node : closure) {
    if (mark_cone[node] != epoch) continue;
    Pair pair = node == fault_node ? (fault_value ? Pair{TRUE_LITERAL, FALSE_LITERAL} : Pair{FALSE_LITERAL, TRUE_LITERAL})
                                   : encode_node(node, true);
    faulty_one[node] = pair.one;
    faulty_zero[node] = pair.zero;
  }

  // DETECTION
  std::vector<int> differences;
  for (int node : observed) {
    differences.push_back(encode.any({encode.all({good_one[node], faulty_zero[node]}),
                                      encode.all({good_zero[node], faulty_one[node]})}));
  }
  int detected = encode.any(differences);
  if (detected == FALSE_LITERAL) return Outcome::UNTESTABLE;
  solver.add(detected);
  solver.add(0);
  for (int node : closure) {
    uint8_t type = model.type[node];
    if ((type == FLOP || type == PI) && good_one[node] > 1) solver.phase(preferred[node] ? good_one[node] : -good_one[node]);
  }
  if (assigned) {
    for (int node : closure) {
      uint8_t type = model.type[node];
      if (type != FLOP && type != PI) continue;
      int input = type == FLOP ? model.argument[node] : (int)model.flop_state.size() + model.argument[node];
      if (assigned[input] >= 0) solver.assume(assigned[input] ? good_one[node] : -good_one[node]);
    }
  }
  if (conflict_limit > 0) solver.limit("conflicts", conflict_limit);
  int result = solver.solve();
  if (result == 20) return Outcome::UNTESTABLE;
  if (result != 10) return Outcome::ABORTED;
  if (!cube) return Outcome::TESTABLE;

  // CUBE
  // Only the inputs that set the values along one detecting path are kept: a controlled AND or OR needs one
  // controlling input, every other gate needs all of its inputs.
  auto truth = [&](int literal) {
    if (literal == TRUE_LITERAL) return true;
    if (literal == FALSE_LITERAL) return false;
    int value = solver.val(std::abs(literal));
    return literal > 0 ? value > 0 : value < 0;
  };
  auto value_of = [&](int node, bool faulty_copy) -> int {
    bool in_cone = faulty_copy && mark_cone[node] == epoch;
    int one = in_cone ? faulty_one[node] : good_one[node];
    int zero = in_cone ? faulty_zero[node] : good_zero[node];
    if (truth(one)) return 1;
    if (truth(zero)) return 0;
    return 2;
  };
  int target = -1;
  for (size_t index = 0; index < observed.size(); index++) {
    if (truth(differences[index])) {
      target = observed[index];
      break;
    }
  }
  std::vector<uint8_t> need_good(closure.size(), 0), need_faulty(closure.size(), 0);
  for (size_t index = 0; index < closure.size(); index++) slot[closure[index]] = (int)index;

  need_good[slot[target]] = 1;
  if (mark_cone[target] == epoch) need_faulty[slot[target]] = 1;
  need_good[slot[fault_node]] = 1;

  cube->inputs.clear();
  cube->values.clear();
  for (int index = (int)closure.size() - 1; index >= 0; index--) {
    int node = closure[index];
    for (int copy = 0; copy < 2; copy++) {
      bool faulty_copy = copy == 1;
      if (!(faulty_copy ? need_faulty[index] : need_good[index])) continue;
      if (faulty_copy && node == fault_node) continue;
      uint8_t type = model.type[node];
      if (type == FLOP || type == PI) {
        if (faulty_copy) continue;
        int value = value_of(node, false);
        if (value == 2) continue;
        int input = type == FLOP ? model.argument[node] : (int)model.flop_state.size() + model.argument[node];
        cube->inputs.push_back(input);
        cube->values.push_back((uint8_t)value);
        continue;
      }
      int start = model.fanin_start[node], end = model.fanin_start[node + 1];
      auto require = [&](int fanin) {
        int position = slot[fanin];
        if (faulty_copy && mark_cone[fanin] == epoch) need_faulty[position] = 1;
        else need_good[position] = 1;
      };
      int value = value_of(node, faulty_copy);
      int controlling = type == AND ? 0 : type == OR ? 1 : -1;
      if (controlling >= 0 && value == controlling) {
        int chosen = -1;
        for (int position = start; position < end && chosen < 0; position++) {
          int fanin = model.fanins[position];
          if (value_of(fanin, faulty_copy) != controlling) continue;
          bool already = faulty_copy && mark_cone[fanin] == epoch ? need_faulty[slot[fanin]] : need_good[slot[fanin]];
          if (already) chosen = fanin;
        }
        for (int position = start; position < end && chosen < 0; position++)
          if (value_of(model.fanins[position], faulty_copy) == controlling) chosen = model.fanins[position];
        if (chosen >= 0) {
          require(chosen);
          continue;
        }
      }
      if (type == MUX) {
        int select = value_of(model.fanins[start], faulty_copy);
        require(model.fanins[start]);
        if (select == 1) require(model.fanins[start + 2]);
        else if (select == 0) require(model.fanins[start + 1]);
        else {
          require(model.fanins[start + 1]);
          require(model.fanins[start + 2]);
        }
        continue;
      }
      for (int position = start; position < end; position++) require(model.fanins[position]);
    }
  }
  for (int node : closure) slot[node] = -1;
  return Outcome::TESTABLE;
}
