#include "model.hpp"

#include <algorithm>
#include <fstream>
#include <map>
#include <sstream>
#include <stdexcept>

static void expect(std::istream &in, const std::string &word) {
  std::string found;
  in >> found;
  if (found != word) throw std::runtime_error("model file: expected '" + word + "', found '" + found + "'");
}

static uint8_t pre_code(char code) {
  switch (code) {
    case 'S': return PRE_SIMULATE;
    case 'C': return PRE_CHAIN;
    case 'U': return PRE_NO_EFFECT;
    case 'M': return PRE_MACRO_CLOCK;
    case 'G': return PRE_TEST_ENABLE;
    case 'K': return PRE_CLOCK_OTHER;
  }
  throw std::runtime_error(std::string("model file: unknown fault class ") + code);
}

ModuleFile read_module(const std::string &path) {
  std::ifstream in(path);
  if (!in) throw std::runtime_error("cannot read " + path);
  ModuleFile module;
  expect(in, "gemshorn-dft-model");
  int version;
  in >> version;
  expect(in, "module");
  in >> module.name;
  expect(in, "nodes");
  int count;
  in >> count;
  module.type.resize(count);
  module.argument.assign(count, -1);
  module.subout_instance.assign(count, -1);
  module.subout_port.resize(count);
  module.fanin_start.push_back(0);
  for (int node = 0; node < count; node++) {
    int type, fanin_count;
    in >> type >> fanin_count;
    module.type[node] = (uint8_t)type;
    for (int index = 0; index < fanin_count; index++) {
      int fanin;
      in >> fanin;
      module.fanins.push_back(fanin);
    }
    module.fanin_start.push_back((int)module.fanins.size());
    if (type == SUBOUT) in >> module.subout_instance[node] >> module.subout_port[node];
    else if (type == IN || type == FLOP) in >> module.argument[node];
  }
  expect(in, "inputs");
  in >> count;
  for (int index = 0; index < count; index++) {
    ModuleFile::Port port;
    in >> port.node >> port.role >> port.name;
    module.inputs.push_back(port);
  }
  expect(in, "outputs");
  in >> count;
  for (int index = 0; index < count; index++) {
    ModuleFile::Port port;
    in >> port.node >> port.role >> port.name;
    module.outputs.push_back(port);
  }
  expect(in, "flops");
  in >> count;
  for (int index = 0; index < count; index++) {
    ModuleFile::Flop flop;
    in >> flop.state >> flop.observe >> flop.name;
    module.flops.push_back(flop);
  }
  expect(in, "instances");
  in >> count;
  for (int index = 0; index < count; index++) {
    ModuleFile::Instance instance;
    int connections;
    in >> instance.name >> instance.module >> connections;
    for (int connection = 0; connection < connections; connection++) {
      int node;
      std::string port;
      in >> node >> port;
      instance.connections.push_back({node, port});
    }
    module.instances.push_back(instance);
  }
  expect(in, "gates");
  in >> count;
  for (int index = 0; index < count; index++) {
    ModuleFile::Gate gate;
    in >> gate.open >> gate.enable >> gate.test >> gate.name;
    module.gates.push_back(gate);
  }
  expect(in, "sinks");
  in >> count;
  for (int index = 0; index < count; index++) {
    int node;
    char kind;
    in >> node >> kind;
    module.sinks.push_back({node, kind});
  }
  expect(in, "sites");
  in >> count;
  std::string line;
  std::getline(in, line);
  for (int index = 0; index < count; index++) {
    std::getline(in, line);
    std::istringstream fields(line);
    ModuleFile::Site site;
    std::string pre0, pre1, flags;
    fields >> site.node >> pre0 >> pre1 >> flags;
    site.shared_net = flags.find('D') != std::string::npos;
    site.cell_redundant[0] = site.shared_net && flags.find('0') != std::string::npos;
    site.cell_redundant[1] = site.shared_net && flags.find('1') != std::string::npos;
    std::getline(fields >> std::ws, site.name);
    site.pre[0] = pre_code(pre0[0]);
    site.pre[1] = pre_code(pre1[0]);
    module.sites.push_back(site);
  }
  expect(in, "end");
  return module;
}

Model link_model(const ModuleFile &top, const std::vector<ModuleFile> &subs) {
  Model model;
  model.level_name = top.name;
  std::map<std::string, const ModuleFile *> by_name;
  for (auto &sub : subs) by_name[sub.name] = &sub;

  // NODE NUMBERING
  std::vector<int> base;
  int total = (int)top.type.size();
  for (auto &instance : top.instances) {
    auto found = by_name.find(instance.module);
    if (found == by_name.end()) throw std::runtime_error("no model for module " + instance.module);
    base.push_back(total);
    total += (int)found->second->type.size();
  }
  model.type.resize(total);
  model.argument.assign(total, -1);
  std::vector<std::vector<int>> fanin_lists(total);

  auto copy_module = [&](const ModuleFile &module, int offset) {
    for (size_t node = 0; node < module.type.size(); node++) {
      model.type[offset + node] = module.type[node];
      for (int position = module.fanin_start[node]; position < module.fanin_start[node + 1]; position++)
        fanin_lists[offset + node].push_back(offset + module.fanins[position]);
    }
  };
  copy_module(top, 0);
  for (size_t index = 0; index < top.instances.size(); index++) copy_module(*by_name[top.instances[index].module], base[index]);

  // FLOPS
  auto add_flops = [&](const ModuleFile &module, int offset, int instance, const std::string &prefix) {
    for (size_t local = 0; local < module.flops.size(); local++) {
      auto &flop = module.flops[local];
      int index = (int)model.flop_state.size();
      model.flop_state.push_back(offset + flop.state);
      model.flop_observe.push_back(offset + flop.observe);
      model.flop_names.push_back(prefix + flop.name);
      model.flop_instance.push_back(instance);
      model.flop_local.push_back((int)local);
      model.argument[offset + flop.state] = index;
    }
  };
  add_flops(top, 0, -1, "");
  for (size_t index = 0; index < top.instances.size(); index++) {
    model.instance_flop_base.push_back((int)model.flop_state.size());
    add_flops(*by_name[top.instances[index].module], base[index], (int)index, top.instances[index].name + ".");
  }
  model.instance_count = (int)top.instances.size();

  // TOP INPUTS AND OUTPUTS
  for (auto &port : top.inputs) {
    int node = port.node;
    if (port.role == "pi") {
      model.type[node] = PI;
      model.argument[node] = (int)model.pi_node.size();
      model.pi_node.push_back(node);
      model.pi_names.push_back(port.name);
    } else if (port.role == "test_mode") {
      model.type[node] = CONST1;
      model.test_mode_nodes.push_back(node);
    } else if (port.role == "scan_en") {
      model.type[node] = CONST0;
      model.scan_en_nodes.push_back(node);
    } else if (port.role == "scan_in") {
      model.type[node] = CONST0;
      model.scan_in_nodes.push_back(node);
    } else if (port.role == "clock_enable") {
      model.type[node] = CONST1;
    } else {
      model.type[node] = CLKNET;
    }
  }
  for (auto &port : top.outputs) {
    if (port.role != "po") continue;
    model.po_node.push_back(port.node);
    model.po_names.push_back(port.name);
  }

  // INSTANCE PORTS
  for (size_t index = 0; index < top.instances.size(); index++) {
    auto &instance = top.instances[index];
    const ModuleFile &sub = *by_name[instance.module];
    std::map<std::string, int> connection;
    for (auto &pair : instance.connections) connection[pair.second] = pair.first;
    for (auto &port : sub.inputs) {
      int node = base[index] + port.node;
      auto found = connection.find(port.name);
      if (found == connection.end()) throw std::runtime_error(instance.name + ": input " + port.name + " unconnected");
      model.type[node] = BUF;
      fanin_lists[node] = {found->second};
    }
    std::map<std::string, int> outputs;
    for (auto &port : sub.outputs) outputs[port.name] = base[index] + port.node;
    for (size_t node = 0; node < top.type.size(); node++) {
      if (top.type[node] != SUBOUT || top.subout_instance[node] != (int)index) continue;
      auto found = outputs.find(top.subout_port[node]);
      if (found == outputs.end()) throw std::runtime_error(instance.name + ": no output " + top.subout_port[node]);
      model.type[node] = BUF;
      fanin_lists[node] = {found->second};
    }
  }
  for (int node = 0; node < total; node++) {
    if (model.type[node] == IN || model.type[node] == SUBOUT)
      throw std::runtime_error("node left unlinked: " + std::to_string(node));
  }

  // SITES
  auto add_sites = [&](const ModuleFile &module, int offset, uint8_t region, int instance, const std::string &prefix) {
    for (auto &site : module.sites)
      model.sites.push_back({offset + site.node, {site.pre[0], site.pre[1]}, region, instance, site.shared_net,
                             {site.cell_redundant[0], site.cell_redundant[1]}, prefix + site.name});
    for (auto &sink : module.sinks) model.sink_kind[offset + sink.first] = sink.second;
    for (auto &gate : module.gates) {
      model.gate_open.push_back(offset + gate.open);
      model.gate_enable.push_back(offset + gate.enable);
      model.gate_test.push_back(offset + gate.test);
      model.gate_names.push_back(prefix + gate.name);
    }
  };
  model.sink_kind.assign(total, 0);
  add_sites(top, 0, 0, -1, "");
  for (size_t index = 0; index < top.instances.size(); index++)
    add_sites(*by_name[top.instances[index].module], base[index], 1, (int)index, top.instances[index].name + "/");

  // CSR AND LEVELS
  model.fanin_start.assign(total + 1, 0);
  for (int node = 0; node < total; node++) model.fanin_start[node + 1] = model.fanin_start[node] + (int)fanin_lists[node].size();
  model.fanins.reserve(model.fanin_start[total]);
  for (auto &list : fanin_lists) model.fanins.insert(model.fanins.end(), list.begin(), list.end());
  fanin_lists.clear();
  fanin_lists.shrink_to_fit();

  std::vector<int> fanout_count(total, 0);
  for (int fanin : model.fanins) fanout_count[fanin]++;
  model.fanout_start.assign(total + 1, 0);
  for (int node = 0; node < total; node++) model.fanout_start[node + 1] = model.fanout_start[node] + fanout_count[node];
  model.fanouts.resize(model.fanout_start[total]);
  std::vector<int> fill(model.fanout_start.begin(), model.fanout_start.end() - 1);
  for (int node = 0; node < total; node++)
    for (int position = model.fanin_start[node]; position < model.fanin_start[node + 1]; position++)
      model.fanouts[fill[model.fanins[position]]++] = node;

  model.level.assign(total, 0);
  std::vector<int> waiting(total);
  std::vector<int> ready;
  for (int node = 0; node < total; node++) {
    waiting[node] = model.fanin_start[node + 1] - model.fanin_start[node];
    if (waiting[node] == 0) ready.push_back(node);
  }
  model.order.reserve(total);
  for (size_t head = 0; head < ready.size(); head++) {
    int node = ready[head];
    model.order.push_back(node);
    for (int position = model.fanout_start[node]; position < model.fanout_start[node + 1]; position++) {
      int fanout = model.fanouts[position];
      model.level[fanout] = std::max(model.level[fanout], model.level[node] + 1);
      if (--waiting[fanout] == 0) ready.push_back(fanout);
    }
  }
  if ((int)model.order.size() != total)
    throw std::runtime_error("combinational loop: " + std::to_string(total - model.order.size()) + " nodes unordered");
  std::stable_sort(model.order.begin(), model.order.end(), [&](int a, int b) { return model.level[a] < model.level[b]; });
  model.max_level = 0;
  for (int value : model.level) model.max_level = std::max(model.max_level, value);

  model.observed.assign(total, 0);
  for (int node : model.flop_observe) model.observed[node] = 1;
  for (int node : model.po_node) model.observed[node] = 1;
  return model;
}
