// Flat capture-cycle model of a level, linked from the per-module model files.
#pragma once

#include <cstdint>
#include <string>
#include <vector>

enum NodeType : uint8_t {
  IN = 0, CONST0, CONST1, XSRC, FLOP, BUF, NOT, AND, OR, XOR, MUX, CLKNET, SUBOUT,
  PI  // a primary input after linking
};

// Fault classes decided from the structure by the model writer
enum Pre : uint8_t { PRE_SIMULATE, PRE_CHAIN, PRE_NO_EFFECT, PRE_MACRO_CLOCK, PRE_TEST_ENABLE, PRE_CLOCK_OTHER };

struct ModuleFile {
  std::string name;
  std::vector<uint8_t> type;
  std::vector<int> fanin_start, fanins, argument;
  std::vector<int> subout_instance;
  std::vector<std::string> subout_port;
  struct Port { int node; std::string role, name; };
  std::vector<Port> inputs, outputs;
  struct Flop { int state, observe; std::string name; };
  std::vector<Flop> flops;
  struct Instance { std::string name, module; std::vector<std::pair<int, std::string>> connections; };
  std::vector<Instance> instances;
  struct Site { int node; uint8_t pre[2]; bool shared_net; bool cell_redundant[2]; std::string name; };
  std::vector<Site> sites;
  std::vector<std::pair<int, char>> sinks;  // register file (M) and non-scan cell (N) inputs
  struct Gate { int open, enable, test; std::string name; };
  std::vector<Gate> gates;
};

ModuleFile read_module(const std::string &path);

struct Site {
  int node;
  uint8_t pre[2];
  uint8_t region;  // 0 spine (or the level itself), 1 partition instance
  int instance;    // partition instance, -1 for the spine
  bool shared_net; // an input pin whose net also feeds another input of the same cell
  bool cell_redundant[2];  // stuck at 0 or 1, the pin leaves every output of its cell as it is
  std::string name;
};

struct Model {
  std::vector<uint8_t> type;
  std::vector<int> fanin_start, fanins;
  std::vector<int> fanout_start, fanouts;
  std::vector<int> level;
  std::vector<int> order;          // evaluation order
  std::vector<int> argument;       // flop or input index
  std::vector<int> flop_state, flop_observe;
  std::vector<std::string> flop_names;
  std::vector<int> flop_instance;  // -1 spine, else partition instance
  std::vector<int> flop_local;     // index within its instance
  std::vector<int> pi_node;
  std::vector<std::string> pi_names;
  std::vector<int> po_node;
  std::vector<std::string> po_names;
  std::vector<int> test_mode_nodes, scan_en_nodes, scan_in_nodes;
  std::vector<uint8_t> observed;   // node is an observation point
  std::vector<char> sink_kind;     // M or N for register file and non-scan cell inputs, else 0
  std::vector<int> gate_open, gate_enable, gate_test;  // clock gates: OR of enable and test enable, and its inputs
  std::vector<std::string> gate_names;
  std::vector<Site> sites;
  int instance_count = 0;
  std::vector<int> instance_flop_base;
  int max_level = 0;
  std::string level_name;

  int inputs() const { return (int)flop_state.size() + (int)pi_node.size(); }
};

// Link a top module with its sub-module instances (or a single module) into one flat model.
Model link_model(const ModuleFile &top, const std::vector<ModuleFile> &subs);
