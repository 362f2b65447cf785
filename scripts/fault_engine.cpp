// Stuck-at and transition fault simulation and test generation

#include <algorithm>
#include <array>
#include <atomic>
#include <chrono>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <functional>
#include <sstream>
#include <string>
#include <thread>
#include <vector>

using Word = uint64_t;
static const Word ALL = ~Word(0);

struct Cube {
  uint32_t care;
  uint32_t value;
};

struct Type {
  int inputs = 0;
  std::vector<std::vector<Cube>> on, off;
};

struct Gate {
  int type = 0;
  std::vector<int> in, out;
  int level = 0;
};

enum Status { OPEN, RANDOM, SAT, REDUNDANT, SHADOW, UNDECIDED, SKIPPED, POWER };
static const char *STATUS_NAMES[] = {"open", "random", "sat", "redundant", "shadow", "undecided", "skipped", "power"};
enum Kind { GRADED = 0, CLOCK = 1, SCAN = 2 };

// A transition fault carries a condition: the good value of a net of the
// launch frame that must equal the stuck value
struct Fault {
  int gate, pin, value, kind, weight;
  std::string name;
  int status = OPEN;
  long pattern = -1;
  int condition = -1, conditionValue = 0;
};

// Relaxed pin rules, masks, memories and launch conditions, for the causes
// of the faults without a test
struct Openings {
  bool pins = false, masked = false, memories = false, launch = false;
};

struct Settings {
  std::string model, results, patterns, work, solver = "z3", only, dump, power;
  int threads = 4, words = 256, stall = 8, yield = 0, timeout = 60, batch = 64, cross = 4, fill = 1, group = 1;
  bool shadow = true, randomOnly = false;
  Openings open;
  uint64_t seed = 1;
};

// Switching at the pulse of the first frame: a flop toggle, an open clock
// gate or an enabled memory, counted per group of cells
struct PowerItem {
  int group, kind, first, second;
};

struct Dump {
  std::string label;
  std::vector<int> nets, codes;   // code 0 as is, 1 inverted, 2 always unknown
};

static double now() {
  using namespace std::chrono;
  return duration<double>(steady_clock::now().time_since_epoch()).count();
}

static void fail(const std::string &text) {
  std::printf("fault_engine: FAIL: %s\n", text.c_str());
  std::exit(2);
}

static uint64_t mix(uint64_t &state) {
  uint64_t z = (state += 0x9e3779b97f4a7c15ULL);
  z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ULL;
  z = (z ^ (z >> 27)) * 0x94d049bb133111ebULL;
  return z ^ (z >> 31);
}

struct Circuit {
  int nets = 0;
  std::vector<Type> types;
  std::vector<Gate> gates;
  std::vector<int> inputs, inputKinds, observed, memoryInputs;
  std::vector<int> constant;        // -1, 0 or 1
  std::vector<int> unknown;         // -1, 0 (always unknown), 1 (memory output) or 2 (unknown pin)
  std::vector<std::pair<int, int>> observeTags, aliases;
  std::vector<PowerItem> power;
  std::vector<std::string> groups;
  std::vector<std::array<double, 3>> bounds;
  std::vector<Dump> dumps;
  std::vector<int> driver;          // gate or -1
  std::vector<std::vector<std::pair<int, int>>> fanout;
  std::vector<char> isObserved, isMemoryInput;
  std::vector<int> order;
  int levels = 0;
  std::vector<Fault> faults;

  void read(const std::string &path) {
    std::ifstream file(path);
    if (!file) fail("cannot read " + path);
    std::string word;
    while (file >> word) {
      if (word == "nets") {
        file >> nets;
        constant.assign(nets, -1);
        unknown.assign(nets, -1);
        driver.assign(nets, -1);
      } else if (word == "type") {
        int number, inputs, outputs;
        file >> number >> inputs >> outputs;
        if (number != (int)types.size()) fail("types out of order");
        Type type;
        type.inputs = inputs;
        type.on.resize(outputs);
        type.off.resize(outputs);
        types.push_back(type);
      } else if (word == "cubes") {
        int output, polarity, count;
        file >> output >> polarity >> count;
        auto &list = polarity ? types.back().on[output] : types.back().off[output];
        for (int i = 0; i < count; i++) {
          Cube cube;
          file >> cube.care >> cube.value;
          list.push_back(cube);
        }
      } else if (word == "gate") {
        Gate gate;
        int count;
        file >> gate.type >> count;
        gate.in.resize(count);
        for (auto &net : gate.in) file >> net;
        file >> count;
        gate.out.resize(count);
        for (auto &net : gate.out) file >> net;
        gates.push_back(gate);
      } else if (word == "input") {
        int net, kind;
        file >> net >> kind;
        inputs.push_back(net);
        inputKinds.push_back(kind);
      } else if (word == "constant") {
        int net, value;
        file >> net >> value;
        constant[net] = value;
      } else if (word == "unknown") {
        int net, memory;
        file >> net >> memory;
        unknown[net] = memory;
      } else if (word == "observe") {
        int net, tag;
        file >> net >> tag;
        observeTags.push_back({net, tag});
      } else if (word == "alias") {
        int copy, net;
        file >> copy >> net;
        aliases.push_back({copy, net});
      } else if (word == "condition") {
        if (faults.empty()) fail("a condition before any fault");
        file >> faults.back().condition >> faults.back().conditionValue;
      } else if (word == "group") {
        std::string name;
        double flops, gates, memories;
        file >> name >> flops >> gates >> memories;
        groups.push_back(name);
        bounds.push_back({flops, gates, memories});
      } else if (word == "power") {
        PowerItem item;
        file >> item.group >> item.kind >> item.first >> item.second;
        power.push_back(item);
      } else if (word == "dump") {
        Dump dump;
        int count;
        file >> dump.label >> count;
        std::replace(dump.label.begin(), dump.label.end(), '~', ' ');
        dump.nets.resize(count);
        dump.codes.resize(count);
        for (int i = 0; i < count; i++) file >> dump.nets[i] >> dump.codes[i];
        dumps.push_back(dump);
      } else if (word == "memory_input") {
        int net;
        file >> net;
        memoryInputs.push_back(net);
      } else if (word == "fault") {
        Fault fault;
        file >> fault.gate >> fault.pin >> fault.value >> fault.kind >> fault.weight >> fault.name;
        faults.push_back(fault);
      } else if (word == "end") {
        return;
      } else {
        fail("cannot read the model line starting with " + word);
      }
    }
    fail("the model ends early");
  }

  // Apply the pin rules, or relax them where asked
  void open(const Openings &open) {
    std::vector<int> remap(nets);
    for (int net = 0; net < nets; net++) remap[net] = net;
    for (auto &alias : aliases) {
      if (open.pins) {
        inputs.push_back(alias.first);
        inputKinds.push_back(1);
      } else {
        remap[alias.first] = alias.second;
      }
    }
    for (auto &gate : gates)
      for (int &net : gate.in) net = remap[net];
    for (int &net : memoryInputs) net = remap[net];
    for (auto &item : power) {
      item.first = remap[item.first];
      if (item.second >= 0) item.second = remap[item.second];
    }
    for (auto &dump : dumps)
      for (int &net : dump.nets) net = remap[net];
    for (auto &fault : faults) {
      if (fault.condition >= 0) fault.condition = remap[fault.condition];
      if (open.launch) fault.condition = -1;
    }
    for (int net = 0; net < nets; net++) {
      if (unknown[net] == 2) {
        unknown[net] = open.pins ? -1 : 0;
        if (open.pins) {
          inputs.push_back(net);
          inputKinds.push_back(1);
        }
      } else if (unknown[net] == 1 && open.memories) {
        unknown[net] = -1;
        inputs.push_back(net);
        inputKinds.push_back(1);
      }
    }
    // Keep the model's order of the observed nets, which the tests file follows
    std::vector<char> seen(nets, 0);
    auto observe = [&](int net) {
      if (!seen[net]) observed.push_back(net);
      seen[net] = 1;
    };
    for (auto &tag : observeTags)
      if (tag.second == 0 || (tag.second == 1 && open.masked) || (tag.second == 2 && open.pins)) observe(remap[tag.first]);
    if (open.memories)
      for (int net : memoryInputs) observe(net);
  }

  void connect() {
    fanout.assign(nets, {});
    for (int g = 0; g < (int)gates.size(); g++) {
      for (int pin = 0; pin < (int)gates[g].in.size(); pin++) fanout[gates[g].in[pin]].push_back({g, pin});
      for (int net : gates[g].out) {
        if (driver[net] >= 0) fail("a net has two drivers in the model");
        driver[net] = g;
      }
    }
    // Level the gates, each after the gates that drive it
    std::vector<int> waiting(gates.size(), 0);
    for (int g = 0; g < (int)gates.size(); g++)
      for (int net : gates[g].in)
        if (driver[net] >= 0) waiting[g]++;
    std::vector<int> ready;
    for (int g = 0; g < (int)gates.size(); g++)
      if (!waiting[g]) ready.push_back(g);
    while (!ready.empty()) {
      int g = ready.back();
      ready.pop_back();
      order.push_back(g);
      for (int net : gates[g].out)
        for (auto &load : fanout[net]) {
          Gate &next = gates[load.first];
          next.level = std::max(next.level, gates[g].level + 1);
          if (--waiting[load.first] == 0) ready.push_back(load.first);
        }
    }
    if (order.size() != gates.size()) fail("the model has a combinational loop");
    std::stable_sort(order.begin(), order.end(), [&](int a, int b) { return gates[a].level < gates[b].level; });
    for (auto &gate : gates) levels = std::max(levels, gate.level + 1);
    isObserved.assign(nets, 0);
    for (int net : observed) isObserved[net] = 1;
    isMemoryInput.assign(nets, 0);
    for (int net : memoryInputs) isMemoryInput[net] = 1;
    for (int net = 0; net < nets; net++)
      if (driver[net] < 0 && constant[net] < 0 && unknown[net] < 0 &&
          std::find(inputs.begin(), inputs.end(), net) == inputs.end() && !fanout[net].empty())
        fail("a net of the model has no source");
  }

  // A fault on an input pin that shares its net with another pin, or sits beside a constant, can be
  // masked inside the cell. Try every value of the cell's distinct input nets.
  bool maskedInCell(const Fault &fault) const {
    const Gate &gate = gates[fault.gate];
    int inputs = gate.in.size();
    if (fault.pin >= inputs) return false;
    std::vector<int> distinct, slot(inputs, -1);
    bool shared = false;
    for (int i = 0; i < inputs; i++) {
      int net = gate.in[i];
      if (constant[net] >= 0) {
        shared = true;
        continue;
      }
      auto found = std::find(distinct.begin(), distinct.end(), net);
      if (found != distinct.end()) {
        shared = true;
        slot[i] = found - distinct.begin();
      } else {
        slot[i] = distinct.size();
        distinct.push_back(net);
      }
    }
    if (!shared || distinct.size() > 12) return false;
    Word one[16], zero[16], goodOne[4], goodZero[4], badOne[4], badZero[4];
    for (uint32_t values = 0; values < (1u << distinct.size()); values++) {
      for (int i = 0; i < inputs; i++) {
        int value = slot[i] < 0 ? constant[gate.in[i]] : (int)(values >> slot[i] & 1);
        one[i] = value ? ALL : 0;
        zero[i] = value ? 0 : ALL;
      }
      evaluate(gate, one, zero, goodOne, goodZero);
      one[fault.pin] = fault.value ? ALL : 0;
      zero[fault.pin] = fault.value ? 0 : ALL;
      evaluate(gate, one, zero, badOne, badZero);
      for (size_t k = 0; k < gate.out.size(); k++)
        if (goodOne[k] != badOne[k] || goodZero[k] != badZero[k]) return false;
    }
    return true;
  }

  // Both rails of a gate's outputs from its input rails
  void evaluate(const Gate &gate, const Word *one, const Word *zero, Word *outOne, Word *outZero) const {
    const Type &type = types[gate.type];
    for (size_t k = 0; k < gate.out.size(); k++) {
      Word high = 0, low = 0;
      for (const Cube &cube : type.on[k]) {
        Word term = ALL;
        for (int i = 0; i < type.inputs; i++)
          if (cube.care >> i & 1) term &= (cube.value >> i & 1) ? one[i] : zero[i];
        high |= term;
      }
      for (const Cube &cube : type.off[k]) {
        Word term = ALL;
        for (int i = 0; i < type.inputs; i++)
          if (cube.care >> i & 1) term &= (cube.value >> i & 1) ? one[i] : zero[i];
        low |= term;
      }
      outOne[k] = high;
      outZero[k] = low;
    }
  }
};

// Good machine values of one word of patterns
struct Good {
  std::vector<Word> one, zero;
};

static void simulateGood(const Circuit &circuit, const std::vector<Word> &inputWords, Good &good) {
  good.one.assign(circuit.nets, ALL);
  good.zero.assign(circuit.nets, ALL);
  for (int net = 0; net < circuit.nets; net++) {
    if (circuit.constant[net] >= 0) {
      good.one[net] = circuit.constant[net] ? ALL : 0;
      good.zero[net] = circuit.constant[net] ? 0 : ALL;
    }
  }
  for (size_t i = 0; i < circuit.inputs.size(); i++) {
    good.one[circuit.inputs[i]] = inputWords[i];
    good.zero[circuit.inputs[i]] = ~inputWords[i];
  }
  Word one[16], zero[16], outOne[4], outZero[4];
  for (int g : circuit.order) {
    const Gate &gate = circuit.gates[g];
    for (size_t i = 0; i < gate.in.size(); i++) {
      one[i] = good.one[gate.in[i]];
      zero[i] = good.zero[gate.in[i]];
    }
    circuit.evaluate(gate, one, zero, outOne, outZero);
    for (size_t k = 0; k < gate.out.size(); k++) {
      good.one[gate.out[k]] = outOne[k];
      good.zero[gate.out[k]] = outZero[k];
    }
  }
}

static inline Word differs(Word goodOne, Word goodZero, Word badOne, Word badZero) {
  return (goodOne & ~goodZero & badZero & ~badOne) | (goodZero & ~goodOne & badOne & ~badZero);
}

// One fault against one word, propagated in level order through the gates it reaches
struct Propagator {
  const Circuit &circuit;
  std::vector<Word> one, zero;
  std::vector<uint32_t> stamp, queued;
  uint32_t generation = 0;
  std::vector<std::vector<int>> buckets;

  explicit Propagator(const Circuit &c) : circuit(c) {
    one.assign(c.nets, 0);
    zero.assign(c.nets, 0);
    stamp.assign(c.nets, 0);
    queued.assign(c.gates.size(), 0);
    buckets.resize(c.levels + 1);
  }

  void schedule(int net, int &lowest, int &highest) {
    for (auto &load : circuit.fanout[net]) {
      int g = load.first;
      if (queued[g] == generation) continue;
      queued[g] = generation;
      int level = circuit.gates[g].level;
      buckets[level].push_back(g);
      lowest = std::min(lowest, level);
      highest = std::max(highest, level);
    }
  }

  // Detected patterns of the word among those of the mask that meet the fault's condition: on the first
  // observed net only unless every one is asked for
  Word run(const Fault &fault, const Good &good, bool every, Word mask = ALL) {
    if (fault.condition >= 0) {
      int net = fault.condition;
      mask &= fault.conditionValue ? good.one[net] & ~good.zero[net] : good.zero[net] & ~good.one[net];
    }
    if (!mask) return 0;
    generation++;
    const Gate &site = circuit.gates[fault.gate];
    int inputs = site.in.size();
    Word detected = 0;
    int lowest = circuit.levels, highest = -1;
    Word inOne[16], inZero[16], outOne[4], outZero[4];
    Word stuckOne = fault.value ? ALL : 0, stuckZero = fault.value ? 0 : ALL;

    auto settle = [&](int net, Word newOne, Word newZero) -> bool {
      if (newOne == good.one[net] && newZero == good.zero[net]) return false;
      one[net] = newOne;
      zero[net] = newZero;
      stamp[net] = generation;
      if (circuit.isObserved[net]) detected |= differs(good.one[net], good.zero[net], newOne, newZero) & mask;
      schedule(net, lowest, highest);
      return true;
    };

    if (fault.pin >= inputs) {
      settle(site.out[fault.pin - inputs], stuckOne, stuckZero);
    } else {
      for (int i = 0; i < inputs; i++) {
        inOne[i] = good.one[site.in[i]];
        inZero[i] = good.zero[site.in[i]];
      }
      inOne[fault.pin] = stuckOne;
      inZero[fault.pin] = stuckZero;
      circuit.evaluate(site, inOne, inZero, outOne, outZero);
      for (size_t k = 0; k < site.out.size(); k++) settle(site.out[k], outOne[k], outZero[k]);
    }
    for (int level = lowest; level <= highest; level++) {
      auto &bucket = buckets[level];
      for (size_t position = 0; position < bucket.size(); position++) {
        if (detected && !every) break;
        const Gate &gate = circuit.gates[bucket[position]];
        for (size_t i = 0; i < gate.in.size(); i++) {
          int net = gate.in[i];
          bool faulty = stamp[net] == generation;
          inOne[i] = faulty ? one[net] : good.one[net];
          inZero[i] = faulty ? zero[net] : good.zero[net];
        }
        circuit.evaluate(gate, inOne, inZero, outOne, outZero);
        for (size_t k = 0; k < gate.out.size(); k++) settle(gate.out[k], outOne[k], outZero[k]);
      }
      bucket.clear();
      if (detected && !every) {
        for (int rest = level + 1; rest <= highest; rest++) buckets[rest].clear();
        break;
      }
    }
    return detected;
  }
};

// Nets from which an observed net, or with the memories opened a memory input, can be reached
static std::vector<char> reaching(const Circuit &circuit, bool relaxed) {
  std::vector<char> reach(circuit.nets, 0);
  for (int net = 0; net < circuit.nets; net++)
    reach[net] = circuit.isObserved[net] || (relaxed && circuit.isMemoryInput[net]);
  for (auto it = circuit.order.rbegin(); it != circuit.order.rend(); ++it) {
    const Gate &gate = circuit.gates[*it];
    bool any = false;
    for (int net : gate.out) any = any || reach[net];
    if (any)
      for (int net : gate.in) reach[net] = 1;
  }
  return reach;
}

// Nets whose value can depend on an unknown source
static std::vector<char> unknownRegion(const Circuit &circuit, bool relaxed) {
  std::vector<char> region(circuit.nets, 0);
  for (int net = 0; net < circuit.nets; net++)
    region[net] = circuit.unknown[net] == 0 || circuit.unknown[net] == 2 || (circuit.unknown[net] == 1 && !relaxed);
  for (int g : circuit.order) {
    const Gate &gate = circuit.gates[g];
    bool any = false;
    for (int net : gate.in) any = any || region[net];
    if (any)
      for (int net : gate.out) region[net] = 1;
  }
  return region;
}

// A fault's test as a CNF: the good circuit over the support of the fault's cone, the faulty cone, and
// a detection at some observed net. Nets that an unknown source reaches carry two rails (can be 1, can
// be 0), each bounded from below only, so that a claimed detection holds for every value of the unknowns.
struct Encoder {
  const Circuit &circuit;
  const std::vector<char> &region;
  bool relaxed;
  std::vector<int> goodVar, badVar;    // first variable of each net, 0 where absent
  std::vector<uint32_t> goodStamp, badStamp, gateStamp, coneStamp;
  uint32_t generation = 0, badGeneration = 0, badCounter = 0;
  int variables = 0;
  std::vector<std::vector<int>> clauses;
  std::vector<int> coneGates, supportGates, touched;

  Encoder(const Circuit &c, const std::vector<char> &r, bool open) : circuit(c), region(r), relaxed(open) {
    goodVar.assign(c.nets, 0);
    badVar.assign(c.nets, 0);
    goodStamp.assign(c.nets, 0);
    badStamp.assign(c.nets, 0);
    gateStamp.assign(c.gates.size(), 0);
    coneStamp.assign(c.gates.size(), 0);
  }

  int width(int net) const { return region[net] ? 2 : 1; }

  int good(int net) {
    if (goodStamp[net] != generation) {
      goodStamp[net] = generation;
      goodVar[net] = variables + 1;
      variables += width(net);
      touched.push_back(net);
    }
    return goodVar[net];
  }

  bool faulty(int net) const { return badStamp[net] == badGeneration; }

  int bad(int net) {
    if (badStamp[net] != badGeneration) {
      badStamp[net] = badGeneration;
      badVar[net] = variables + 1;
      variables += width(net);
    }
    return badVar[net];
  }

  // The literal that a net can take a value, for the good or the faulty circuit
  int literal(int net, int value, bool faultyCopy) {
    int base = faultyCopy && faulty(net) ? badVar[net] : good(net);
    if (region[net]) return value ? base : base + 1;
    return value ? base : -base;
  }

  // Clauses of one gate: each cube sets its output rail
  void encodeGate(const Gate &gate, bool faultyCopy, int stuckPin, int stuckValue) {
    const Type &type = circuit.types[gate.type];
    for (size_t k = 0; k < gate.out.size(); k++) {
      int net = gate.out[k];
      int base = faultyCopy ? bad(net) : good(net);
      for (int polarity = 1; polarity >= 0; polarity--) {
        int target = region[net] ? (polarity ? base : base + 1) : (polarity ? base : -base);
        for (const Cube &cube : polarity ? type.on[k] : type.off[k]) {
          std::vector<int> clause;
          bool possible = true;
          for (int i = 0; i < type.inputs && possible; i++) {
            if (!(cube.care >> i & 1)) continue;
            int value = cube.value >> i & 1;
            if (i == stuckPin) {
              possible = value == stuckValue;
              continue;
            }
            clause.push_back(-literal(gate.in[i], value, faultyCopy));
          }
          if (!possible) continue;
          clause.push_back(target);
          clauses.push_back(clause);
        }
      }
    }
  }

  void fixNet(int base, int net, int value) {
    if (region[net]) {
      clauses.push_back({value ? base : -base});
      clauses.push_back({value ? -(base + 1) : base + 1});
    } else {
      clauses.push_back({value ? base : -base});
    }
  }

  // Returns false where no observed net is reached
  bool build(const Fault &fault) {
    generation++;
    badGeneration = ++badCounter;
    variables = 0;
    clauses.clear();
    coneGates.clear();
    supportGates.clear();
    touched.clear();
    const Gate &site = circuit.gates[fault.gate];
    int inputs = site.in.size();
    int siteNet = fault.pin >= inputs ? site.out[fault.pin - inputs] : site.in[fault.pin];

    // Collect the cone, in level order
    std::vector<int> frontier;
    auto reachNet = [&](int net) {
      for (auto &load : circuit.fanout[net])
        if (coneStamp[load.first] != badGeneration) {
          coneStamp[load.first] = badGeneration;
          frontier.push_back(load.first);
        }
    };
    std::vector<int> observedNets;
    if (fault.pin >= inputs) {
      bad(siteNet);
      reachNet(siteNet);
    } else {
      coneStamp[fault.gate] = badGeneration;
      frontier.push_back(fault.gate);
    }
    while (!frontier.empty()) {
      int g = frontier.back();
      frontier.pop_back();
      coneGates.push_back(g);
      for (int net : circuit.gates[g].out) {
        bad(net);
        reachNet(net);
      }
    }
    std::sort(coneGates.begin(), coneGates.end(),
              [&](int a, int b) { return circuit.gates[a].level < circuit.gates[b].level; });
    auto observes = [&](int net) { return circuit.isObserved[net] || (relaxed && circuit.isMemoryInput[net]); };
    if (observes(siteNet) && fault.pin >= inputs) observedNets.push_back(siteNet);
    for (int g : coneGates)
      for (int net : circuit.gates[g].out)
        if (observes(net)) observedNets.push_back(net);
    if (observedNets.empty()) return false;

    // Collect the good circuit's support
    std::vector<int> stack;
    auto need = [&](int net) {
      int g = circuit.driver[net];
      if (g >= 0 && gateStamp[g] != generation) {
        gateStamp[g] = generation;
        stack.push_back(g);
      }
    };
    need(siteNet);
    if (fault.condition >= 0) need(fault.condition);
    for (int g : coneGates)
      for (int net : circuit.gates[g].in) need(net);
    for (int g : coneGates)
      for (int net : circuit.gates[g].out) need(net);
    while (!stack.empty()) {
      int g = stack.back();
      stack.pop_back();
      supportGates.push_back(g);
      for (int net : circuit.gates[g].in) need(net);
    }

    // Good circuit
    for (int g : supportGates) encodeGate(circuit.gates[g], false, -1, 0);
    if (fault.condition >= 0) good(fault.condition);
    // Faulty cone
    if (fault.pin >= inputs) {
      fixNet(badVar[siteNet], siteNet, fault.value);
    }
    for (int g : coneGates) encodeGate(circuit.gates[g], true, g == fault.gate && fault.pin < inputs ? fault.pin : -1,
                                       fault.value);
    // Sources of the good circuit
    for (size_t i = 0; i < touched.size(); i++) {
      int net = touched[i];
      if (circuit.constant[net] >= 0) {
        fixNet(goodVar[net], net, circuit.constant[net]);
      } else if (circuit.driver[net] < 0 && region[net]) {
        clauses.push_back({goodVar[net]});
        clauses.push_back({goodVar[net] + 1});
      }
    }
    // The good value at the site must differ from the stuck value, and the
    // launch frame must give the site the stuck value
    clauses.push_back({-literal(siteNet, fault.value, false)});
    if (fault.condition >= 0) clauses.push_back({-literal(fault.condition, !fault.conditionValue, false)});

    // Detection at one observed net at least
    std::vector<int> any;
    for (int net : observedNets) {
      int g = good(net), b = badVar[net];
      if (!region[net]) {
        int d = ++variables;
        clauses.push_back({-d, g, b});
        clauses.push_back({-d, -g, -b});
        any.push_back(d);
      } else {
        for (int value = 0; value <= 1; value++) {
          int d = ++variables;
          int goodHigh = value ? g : g + 1, goodLow = value ? g + 1 : g;
          int badHigh = value ? b + 1 : b, badLow = value ? b : b + 1;
          clauses.push_back({-d, goodHigh});
          clauses.push_back({-d, -goodLow});
          clauses.push_back({-d, badHigh});
          clauses.push_back({-d, -badLow});
          any.push_back(d);
        }
      }
    }
    clauses.push_back(any);
    return true;
  }

  // Several faults in one problem, each behind a selector of which one at
  // least must hold, so that an unsatisfiable answer proves every fault of
  // the group untestable at once. False where no fault reaches an observed net.
  bool buildGroup(const std::vector<const Fault *> &group) {
    generation++;
    variables = 0;
    clauses.clear();
    supportGates.clear();
    touched.clear();
    std::vector<int> stack, selectors;
    auto need = [&](int net) {
      int g = circuit.driver[net];
      if (g >= 0 && gateStamp[g] != generation) {
        gateStamp[g] = generation;
        stack.push_back(g);
      }
    };
    auto observes = [&](int net) { return circuit.isObserved[net] || (relaxed && circuit.isMemoryInput[net]); };
    for (const Fault *fault : group) {
      badGeneration = ++badCounter;
      coneGates.clear();
      const Gate &site = circuit.gates[fault->gate];
      int inputs = site.in.size();
      int siteNet = fault->pin >= inputs ? site.out[fault->pin - inputs] : site.in[fault->pin];
      std::vector<int> frontier, observedNets;
      auto reachNet = [&](int net) {
        for (auto &load : circuit.fanout[net])
          if (coneStamp[load.first] != badGeneration) {
            coneStamp[load.first] = badGeneration;
            frontier.push_back(load.first);
          }
      };
      if (fault->pin >= inputs) {
        bad(siteNet);
        reachNet(siteNet);
      } else {
        coneStamp[fault->gate] = badGeneration;
        frontier.push_back(fault->gate);
      }
      while (!frontier.empty()) {
        int g = frontier.back();
        frontier.pop_back();
        coneGates.push_back(g);
        for (int net : circuit.gates[g].out) {
          bad(net);
          reachNet(net);
        }
      }
      std::sort(coneGates.begin(), coneGates.end(),
                [&](int a, int b) { return circuit.gates[a].level < circuit.gates[b].level; });
      if (observes(siteNet) && fault->pin >= inputs) observedNets.push_back(siteNet);
      for (int g : coneGates)
        for (int net : circuit.gates[g].out)
          if (observes(net)) observedNets.push_back(net);
      if (observedNets.empty()) continue;
      need(siteNet);
      if (fault->condition >= 0) need(fault->condition);
      for (int g : coneGates) {
        for (int net : circuit.gates[g].in) need(net);
        for (int net : circuit.gates[g].out) need(net);
      }

      // Faulty cone, then the fault's own conditions behind its selector
      int selector = ++variables;
      selectors.push_back(selector);
      if (fault->pin >= inputs) fixNet(badVar[siteNet], siteNet, fault->value);
      for (int g : coneGates)
        encodeGate(circuit.gates[g], true, g == fault->gate && fault->pin < inputs ? fault->pin : -1, fault->value);
      clauses.push_back({-selector, -literal(siteNet, fault->value, false)});
      if (fault->condition >= 0)
        clauses.push_back({-selector, -literal(fault->condition, !fault->conditionValue, false)});
      std::vector<int> any = {-selector};
      for (int net : observedNets) {
        int g = good(net), b = badVar[net];
        if (!region[net]) {
          int d = ++variables;
          clauses.push_back({-d, g, b});
          clauses.push_back({-d, -g, -b});
          any.push_back(d);
        } else {
          for (int value = 0; value <= 1; value++) {
            int d = ++variables;
            int goodHigh = value ? g : g + 1, goodLow = value ? g + 1 : g;
            int badHigh = value ? b + 1 : b, badLow = value ? b : b + 1;
            clauses.push_back({-d, goodHigh});
            clauses.push_back({-d, -goodLow});
            clauses.push_back({-d, badHigh});
            clauses.push_back({-d, -badLow});
            any.push_back(d);
          }
        }
      }
      clauses.push_back(any);
    }
    if (selectors.empty()) return false;
    clauses.push_back(selectors);

    // Good circuit over the support of every fault, and its sources
    while (!stack.empty()) {
      int g = stack.back();
      stack.pop_back();
      supportGates.push_back(g);
      for (int net : circuit.gates[g].in) need(net);
    }
    for (int g : supportGates) encodeGate(circuit.gates[g], false, -1, 0);
    for (size_t i = 0; i < touched.size(); i++) {
      int net = touched[i];
      if (circuit.constant[net] >= 0) {
        fixNet(goodVar[net], net, circuit.constant[net]);
      } else if (circuit.driver[net] < 0 && region[net]) {
        clauses.push_back({goodVar[net]});
        clauses.push_back({goodVar[net] + 1});
      }
    }
    return true;
  }

  // The good circuit over the cones of some nets, each of which must be 0,
  // and of flops, each of which must capture its own state
  void buildZero(const std::vector<int> &nets, const std::vector<std::pair<int, int>> &held) {
    generation++;
    variables = 0;
    clauses.clear();
    supportGates.clear();
    touched.clear();
    std::vector<int> stack;
    auto need = [&](int net) {
      int g = circuit.driver[net];
      if (g >= 0 && gateStamp[g] != generation) {
        gateStamp[g] = generation;
        stack.push_back(g);
      }
    };
    for (int net : nets) need(net);
    for (auto &pair : held) need(pair.second);
    while (!stack.empty()) {
      int g = stack.back();
      stack.pop_back();
      supportGates.push_back(g);
      for (int net : circuit.gates[g].in) need(net);
    }
    for (int g : supportGates) encodeGate(circuit.gates[g], false, -1, 0);
    for (int net : nets) good(net);
    for (auto &pair : held) {
      good(pair.first);
      good(pair.second);
    }
    for (size_t i = 0; i < touched.size(); i++) {
      int net = touched[i];
      if (circuit.constant[net] >= 0) {
        fixNet(goodVar[net], net, circuit.constant[net]);
      } else if (circuit.driver[net] < 0 && region[net]) {
        clauses.push_back({goodVar[net]});
        clauses.push_back({goodVar[net] + 1});
      }
    }
    for (int net : nets) clauses.push_back({-literal(net, 1, false)});
    for (auto &pair : held) {
      clauses.push_back({-literal(pair.first, 1, false), -literal(pair.second, 0, false)});
      clauses.push_back({literal(pair.first, 1, false), -literal(pair.second, 1, false)});
    }
  }

  void write(const std::string &path) const {
    FILE *file = std::fopen(path.c_str(), "w");
    if (!file) fail("cannot write " + path);
    std::fprintf(file, "p cnf %d %zu\n", variables, clauses.size());
    for (auto &clause : clauses) {
      for (int literal : clause) std::fprintf(file, "%d ", literal);
      std::fprintf(file, "0\n");
    }
    std::fclose(file);
  }
};

struct Answer {
  int verdict = 0;  // 1 sat, 0 unsat, -1 undecided
  std::vector<char> model;
  std::string note;
};

static Answer solve(const Settings &settings, const std::string &path, int variables) {
  Answer answer;
  // z3 reads DIMACS with a flag; other solvers take the competition options
  bool z3 = settings.solver.find("z3") != std::string::npos;
  std::string command = settings.solver + (z3 ? " -dimacs -T:" : " -q --time=") + std::to_string(settings.timeout) + " " +
                        path + " 2>&1";
  FILE *pipe = popen(command.c_str(), "r");
  if (!pipe) fail("cannot start the solver");
  std::string text;
  char buffer[65536];
  size_t count;
  while ((count = std::fread(buffer, 1, sizeof buffer, pipe)) > 0) text.append(buffer, count);
  pclose(pipe);
  std::istringstream lines(text);
  std::string line;
  answer.verdict = -1;
  answer.model.assign(variables + 1, 0);
  bool seen = false;
  while (std::getline(lines, line)) {
    if (line == "s SATISFIABLE") {
      answer.verdict = 1;
      seen = true;
    } else if (line == "s UNSATISFIABLE") {
      answer.verdict = 0;
      seen = true;
    } else if (line.rfind("v ", 0) == 0) {
      std::istringstream values(line.substr(2));
      long literal;
      while (values >> literal)
        if (literal > 0 && literal <= variables) answer.model[literal] = 1;
    }
  }
  if (!seen) {
    answer.verdict = -1;
    answer.note = text.substr(0, 200);
  }
  return answer;
}

// Loaded bits mostly 0: level 0 is uniform, each level halves the ones
static Word quietWord(uint64_t &state, int level) {
  Word word = mix(state);
  for (int i = 0; i < level; i++) word &= mix(state);
  return word;
}

// Switching of each pattern of a word: counts[(group * 64 + bit) * 3 + kind]. An unknown value counts as a
// toggle, an open gate or an enabled memory.
static void countSwitching(const Circuit &circuit, const Good &good, std::vector<int> &counts) {
  counts.assign(circuit.groups.size() * 64 * 3, 0);
  for (const PowerItem &item : circuit.power) {
    Word active;
    if (item.kind == 0) {
      Word s1 = good.one[item.first], s0 = good.zero[item.first];
      Word c1 = good.one[item.second], c0 = good.zero[item.second];
      active = ~((s1 & ~s0 & c1 & ~c0) | (s0 & ~s1 & c0 & ~c1));
    } else {
      active = good.one[item.first];
    }
    while (active) {
      counts[(item.group * 64 + __builtin_ctzll(active)) * 3 + item.kind]++;
      active &= active - 1;
    }
  }
}

static Word overBound(const Circuit &circuit, const std::vector<int> &counts) {
  Word over = 0;
  for (size_t group = 0; group < circuit.groups.size(); group++)
    for (int bit = 0; bit < 64; bit++)
      for (int kind = 0; kind < 3; kind++)
        if (counts[(group * 64 + bit) * 3 + kind] > circuit.bounds[group][kind] + 1e-9) over |= Word(1) << bit;
  return over;
}

static int worstCounts(const std::vector<int> &counts, int bit, int kind) {
  int worst = 0;
  for (size_t group = 0; group * 192 < counts.size(); group++) worst = std::max(worst, counts[(group * 64 + bit) * 3 + kind]);
  return worst;
}

int main(int argc, char **argv) {
  Settings settings;
  for (int i = 1; i + 1 < argc; i += 2) {
    std::string key = argv[i], value = argv[i + 1];
    if (key == "--model") settings.model = value;
    else if (key == "--results") settings.results = value;
    else if (key == "--patterns") settings.patterns = value;
    else if (key == "--work") settings.work = value;
    else if (key == "--solver") settings.solver = value;
    else if (key == "--threads") settings.threads = std::stoi(value);
    else if (key == "--words") settings.words = std::stoi(value);
    else if (key == "--stall") settings.stall = std::stoi(value);
    else if (key == "--yield") settings.yield = std::stoi(value);
    else if (key == "--timeout") settings.timeout = std::stoi(value);
    else if (key == "--batch") settings.batch = std::stoi(value);
    else if (key == "--cross-check") settings.cross = std::stoi(value);
    else if (key == "--seed") settings.seed = std::stoull(value);
    else if (key == "--only") settings.only = value;
    else if (key == "--dump") settings.dump = value;
    else if (key == "--power") settings.power = value;
    else if (key == "--fill") settings.fill = std::stoi(value);
    else if (key == "--group") settings.group = std::stoi(value);
    else if (key == "--shadow") settings.shadow = value == "1";
    else if (key == "--random-only") settings.randomOnly = value == "1";
    else if (key == "--open") {
      std::istringstream names(value);
      std::string name;
      while (std::getline(names, name, ',')) {
        if (name == "pins") settings.open.pins = true;
        else if (name == "masked") settings.open.masked = true;
        else if (name == "memories") settings.open.memories = true;
        else if (name == "launch") settings.open.launch = true;
        else if (name != "none") fail("unknown opening " + name);
      }
    } else fail("unknown option " + key);
  }
  if (settings.model.empty() || settings.results.empty() || settings.patterns.empty() || settings.work.empty())
    fail("--model, --results, --patterns and --work are needed");
  double start = now();

  // Read and level the model
  Circuit circuit;
  circuit.read(settings.model);
  circuit.open(settings.open);
  circuit.connect();
  bool opened = settings.open.pins || settings.open.masked || settings.open.memories || settings.open.launch;
  bool powered = !circuit.groups.empty() && !opened;
  if (!settings.only.empty()) {
    std::vector<char> chosen(circuit.faults.size(), 0);
    std::ifstream list(settings.only);
    if (!list) fail("cannot read " + settings.only);
    long index;
    while (list >> index) {
      if (index < 0 || index >= (long)circuit.faults.size()) fail("fault index out of range in " + settings.only);
      chosen[index] = 1;
    }
    for (size_t f = 0; f < circuit.faults.size(); f++)
      if (!chosen[f]) circuit.faults[f].status = SKIPPED;
  }
  std::printf("fault_engine: %d nets, %zu gates in %d levels, %zu controllable inputs, %zu observed, %zu faults\n",
              circuit.nets, circuit.gates.size(), circuit.levels, circuit.inputs.size(), circuit.observed.size(),
              circuit.faults.size());
  std::fflush(stdout);
  bool memories = false;
  for (int net = 0; net < circuit.nets; net++) memories = memories || circuit.unknown[net] == 1;
  auto reach = reaching(circuit, false);
  auto siteNet = [&](const Fault &fault) {
    const Gate &gate = circuit.gates[fault.gate];
    int inputs = gate.in.size();
    return fault.pin >= inputs ? gate.out[fault.pin - inputs] : gate.in[fault.pin];
  };
  auto reachable = [&](const Fault &fault, const std::vector<char> &table) {
    const Gate &gate = circuit.gates[fault.gate];
    if (fault.pin >= (int)gate.in.size()) return (bool)table[siteNet(fault)];
    for (int net : gate.out)
      if (table[net]) return true;
    return false;
  };

  // A quiet state: the inputs that close as many clock gates and memory
  // enables as the solver can, one at a time where not all at once
  std::vector<Word> base(circuit.inputs.size(), 0);
  if (powered) {
    auto region = unknownRegion(circuit, false);
    Encoder encoder(circuit, region, false);
    std::string path = settings.work + "/quiet.cnf";
    std::vector<int> targets, chosen;
    std::vector<std::pair<int, int>> flops, kept;
    for (const PowerItem &item : circuit.power) {
      if (item.kind != 0) targets.push_back(item.first);
      else if (!region[item.second]) flops.push_back({item.first, item.second});
    }
    Answer answer;
    auto attempt = [&](const std::vector<int> &nets) {
      encoder.buildZero(nets, kept);
      encoder.write(path);
      Answer found = solve(settings, path, encoder.variables);
      if (found.verdict == 1) {
        answer = found;
        for (size_t i = 0; i < circuit.inputs.size(); i++) {
          int net = circuit.inputs[i];
          base[i] = encoder.goodStamp[net] == encoder.generation && found.model[encoder.goodVar[net]] ? ALL : 0;
        }
      }
      return found.verdict;
    };
    if (attempt(targets) != 1) {
      for (int net : targets) {
        chosen.push_back(net);
        if (attempt(chosen) != 1) chosen.pop_back();
      }
      attempt(chosen);
    } else {
      chosen = targets;
    }
    // Then hold as many flops as it can, in halves where not all at once
    std::function<void(size_t, size_t)> hold = [&](size_t low, size_t high) {
      size_t before = kept.size();
      kept.insert(kept.end(), flops.begin() + low, flops.begin() + high);
      if (attempt(chosen) == 1) return;
      kept.resize(before);
      if (high - low <= 16) return;
      hold(low, (low + high) / 2);
      hold((low + high) / 2, high);
    };
    if (!flops.empty()) hold(0, flops.size());
    attempt(chosen);
    std::printf("fault_engine: quiet state closes %zu of %zu clock gates and memory enables and holds %zu of %zu "
                "flops with a known capture\n", chosen.size(), targets.size(), kept.size(), flops.size());
  }

  // Random patterns, 64 to a word, until a run of words finds nothing new
  std::vector<std::vector<Word>> words;
  uint64_t state = settings.seed;
  std::vector<int> live;
  for (int f = 0; f < (int)circuit.faults.size(); f++)
    if (circuit.faults[f].status == OPEN && reachable(circuit.faults[f], reach)) live.push_back(f);
  std::printf("fault_engine: %zu faults can reach an observed net\n", live.size());
  std::vector<Propagator> propagators;
  for (int t = 0; t < settings.threads; t++) propagators.emplace_back(circuit);
  int quiet = 0;
  long randomPatterns = 0;
  std::vector<char> kept;
  Good good;
  auto simulateWord = [&](const std::vector<Word> &inputWords, Word mask, long base, int status,
                          std::vector<int> &pending) -> long {
    simulateGood(circuit, inputWords, good);
    std::atomic<size_t> next(0);
    std::atomic<long> found(0);
    std::vector<std::thread> workers;
    for (int t = 0; t < settings.threads; t++) {
      workers.emplace_back([&, t]() {
        Propagator &propagator = propagators[t];
        while (true) {
          size_t position = next.fetch_add(1);
          if (position >= pending.size()) break;
          Fault &fault = circuit.faults[pending[position]];
          Word detected = propagator.run(fault, good, false, mask);
          if (detected) {
            fault.status = status;
            fault.pattern = base + __builtin_ctzll(detected);
            found++;
          }
        }
      });
    }
    for (auto &worker : workers) worker.join();
    std::vector<int> rest;
    for (int f : pending)
      if (circuit.faults[f].status == OPEN) rest.push_back(f);
    pending.swap(rest);
    return found;
  };
  // Loaded flops and their captures, for the capture fill
  std::vector<std::pair<int, int>> loadedFlops;
  {
    std::vector<int> where(circuit.nets, -1);
    for (size_t i = 0; i < circuit.inputs.size(); i++) where[circuit.inputs[i]] = i;
    for (const PowerItem &item : circuit.power)
      if (item.kind == 0 && where[item.first] >= 0) loadedFlops.push_back({where[item.first], item.second});
  }

  // Fill the flops quietly and refill each pattern over a power bound more
  // quietly, down to all zeros; one still over is dropped
  int fillLevel = settings.fill;
  long refilled = 0, dropped = 0, captureFilled = 0;
  std::vector<int> counts;
  auto fillWord = [&](std::vector<Word> &inputWords, int level) {
    for (size_t i = 0; i < inputWords.size(); i++)
      inputWords[i] = !powered ? mix(state) : base[i] ^ quietWord(state, level);
  };
  // Past 64 words, stop once the last 16 found fewer faults a word than the
  // yield, because the solver finds those faster than more random words
  std::vector<long> recent;
  bool poor = false;
  for (int w = 0; w < settings.words && !live.empty() && quiet < settings.stall && !poor; w++) {
    std::vector<Word> inputWords(circuit.inputs.size());
    fillWord(inputWords, fillLevel);
    Word valid = ALL;
    if (powered) {
      simulateGood(circuit, inputWords, good);
      countSwitching(circuit, good, counts);
      Word over = overBound(circuit, counts);
      int first = __builtin_popcountll(over);
      refilled += first;
      for (int attempt = 1; over && attempt <= 8; attempt++) {
        for (size_t i = 0; i < inputWords.size(); i++) {
          Word fresh = base[i] ^ (attempt == 8 ? 0 : quietWord(state, fillLevel + attempt));
          inputWords[i] = (inputWords[i] & ~over) | (fresh & over);
        }
        simulateGood(circuit, inputWords, good);
        countSwitching(circuit, good, counts);
        over = overBound(circuit, counts);
      }
      dropped += __builtin_popcountll(over);
      valid = ~over;
      if (first > 16) {
        fillLevel++;
        std::printf("fault_engine: %d of 64 patterns over a power bound, flops filled at level %d from here\n",
                    first, fillLevel);
      }
    }
    words.push_back(inputWords);
    long found = simulateWord(inputWords, valid, (long)w * 64, RANDOM, live);
    randomPatterns += 64;
    quiet = found ? 0 : quiet + 1;
    recent.push_back(found);
    if (w >= 64 && settings.yield > 0) {
      long sum = 0;
      for (size_t k = recent.size() - 16; k < recent.size(); k++) sum += recent[k];
      poor = sum < 16L * settings.yield;
    }
    if (w < 4 || w % 16 == 15 || live.empty() || quiet == settings.stall || poor) {
      std::printf("fault_engine: random word %d, %ld faults detected, %zu left, %.1f s\n", w + 1, found, live.size(),
                  now() - start);
      std::fflush(stdout);
    }
  }
  std::vector<char> useful(randomPatterns, 0);
  for (auto &fault : circuit.faults)
    if (fault.status == RANDOM) useful[fault.pattern] = 1;
  long randomKept = std::count(useful.begin(), useful.end(), 1);

  // Deterministic tests for the graded faults left
  auto region = unknownRegion(circuit, false);
  std::vector<int> targets;
  long masked = 0;
  for (int f : live) {
    Fault &fault = circuit.faults[f];
    if (fault.kind != GRADED) continue;
    if (circuit.maskedInCell(fault)) {
      fault.status = REDUNDANT;
      masked++;
    } else {
      targets.push_back(f);
    }
  }
  std::printf("fault_engine: %ld faults proven redundant inside their cell\n", masked);
  std::printf("fault_engine: %ld random patterns kept of %ld, %zu graded faults left for the solver\n", randomKept,
              randomPatterns, targets.size());

  // Leave the faults without a random test open where only random patterns
  // are asked for
  if (settings.randomOnly) {
    std::printf("fault_engine: random patterns only, %zu faults left open\n", targets.size());
    targets.clear();
  }
  std::fflush(stdout);
  std::vector<std::vector<Word>> satWords;
  std::vector<Word> satMasks;
  long satCalls = 0, satPatterns = 0, batches = 0, undecided = 0;
  std::vector<int> unsatisfied;
  size_t cursor = 0;
  while (cursor < targets.size()) {
    std::vector<int> batch;
    while (cursor < targets.size() && (int)batch.size() < settings.batch) {
      int f = targets[cursor++];
      if (circuit.faults[f].status == OPEN) batch.push_back(f);
    }
    if (batch.empty()) break;
    std::vector<Answer> answers(batch.size());
    std::vector<std::vector<std::pair<int, int>>> inputsUsed(batch.size());
    std::atomic<size_t> next(0);
    std::vector<std::thread> workers;
    for (int t = 0; t < settings.threads; t++) {
      workers.emplace_back([&, t]() {
        Encoder encoder(circuit, region, false);
        std::string path = settings.work + "/test_" + std::to_string(t) + ".cnf";
        int size = std::max(settings.group, 1);
        while (true) {
          size_t first = next.fetch_add(1) * size;
          if (first >= batch.size()) break;
          size_t last = std::min(first + size, batch.size());

          // Prove the whole group untestable first where it has several faults
          if (last - first > 1) {
            std::vector<const Fault *> group;
            for (size_t position = first; position < last; position++) group.push_back(&circuit.faults[batch[position]]);
            bool proven = !encoder.buildGroup(group);
            if (!proven) {
              encoder.write(path);
              proven = solve(settings, path, encoder.variables).verdict == 0;
            }
            if (proven) {
              for (size_t position = first; position < last; position++) answers[position].verdict = 0;
              continue;
            }
          }
          for (size_t position = first; position < last; position++) {
            const Fault &fault = circuit.faults[batch[position]];
            if (!encoder.build(fault)) {
              answers[position].verdict = 0;
              continue;
            }
            encoder.write(path);
            answers[position] = solve(settings, path, encoder.variables);
            if (answers[position].verdict == 1)
              for (size_t i = 0; i < circuit.inputs.size(); i++) {
                int net = circuit.inputs[i];
                if (encoder.goodStamp[net] == encoder.generation)
                  inputsUsed[position].push_back({(int)i, answers[position].model[encoder.goodVar[net]]});
              }
          }
        }
      });
    }
    for (auto &worker : workers) worker.join();
    satCalls += batch.size();

    // Pack the tests into one word, the rest of each filled at random
    std::vector<Word> inputWords(circuit.inputs.size()), assigned(circuit.inputs.size(), 0);
    fillWord(inputWords, fillLevel);
    std::vector<int> solved;
    for (size_t position = 0; position < batch.size(); position++) {
      Fault &fault = circuit.faults[batch[position]];
      if (answers[position].verdict == 0) {
        if (getenv("FAULT_DEBUG")) std::printf("unsat %s %d\n", fault.name.c_str(), fault.value);
        unsatisfied.push_back(batch[position]);
      } else if (answers[position].verdict < 0) {
        fault.status = UNDECIDED;
        if (++undecided <= 20)
          std::printf("fault_engine: %s stuck-at-%d undecided: %s\n", fault.name.c_str(), fault.value,
                      answers[position].note.c_str());
      } else {
        int bit = solved.size();
        for (auto &used : inputsUsed[position]) {
          Word mask = Word(1) << bit;
          inputWords[used.first] = used.second ? inputWords[used.first] | mask : inputWords[used.first] & ~mask;
          assigned[used.first] |= mask;
        }
        solved.push_back(batch[position]);
      }
    }
    Word mask = solved.size() == 64 ? ALL : (Word(1) << solved.size()) - 1;
    if (!solved.empty() && powered) {
      // Fill a test over a power bound with zeros where the solver left it free
      simulateGood(circuit, inputWords, good);
      countSwitching(circuit, good, counts);
      Word over = overBound(circuit, counts) & mask;
      if (over) {
        refilled += __builtin_popcountll(over);
        for (size_t i = 0; i < inputWords.size(); i++) {
          Word free = over & ~assigned[i];
          inputWords[i] = (inputWords[i] & ~free) | (base[i] & free);
        }
        simulateGood(circuit, inputWords, good);
        countSwitching(circuit, good, counts);
        over = overBound(circuit, counts) & mask;
      }
      // Load each flop that the solver left free with the value that it captures, so that it holds at the
      // pulse, and repeat down the pipelines. A quiet state can leave a closed gate's registers unlike their
      // sources, and they all switch when a test opens the gate. Each test keeps the fill of the round that
      // switched least under every bound, where it still detects its fault. A fill still over a bound is
      // not kept, because it can open gates that the relaxation below would have closed.
      if (over) {
        auto laneTotal = [&](int bit) {
          long total = 0;
          for (size_t group = 0; group < circuit.groups.size(); group++)
            for (int kind = 0; kind < 3; kind++) total += counts[(group * 64 + bit) * 3 + kind];
          return total;
        };
        std::vector<Word> best = inputWords;
        std::vector<long> least(64, 0);
        Word lanes = over, kept = 0;
        for (int round = 0; round < 8; round++) {
          Word changed = 0;
          for (auto &flop : loadedFlops) {
            Word one = good.one[flop.second] & ~good.zero[flop.second];
            Word zero = good.zero[flop.second] & ~good.one[flop.second];
            Word free = lanes & ~assigned[flop.first];
            Word load = (inputWords[flop.first] & ~(free & zero)) | (free & one);
            changed |= load ^ inputWords[flop.first];
            inputWords[flop.first] = load;
          }
          if (!changed) break;
          simulateGood(circuit, inputWords, good);
          countSwitching(circuit, good, counts);
          Word under = changed & ~overBound(circuit, counts);
          for (int bit = 0; bit < 64; bit++) {
            if (!(under >> bit & 1)) continue;
            long total = laneTotal(bit);
            if (((kept >> bit & 1) && total >= least[bit]) ||
                !propagators[0].run(circuit.faults[solved[bit]], good, false, Word(1) << bit))
              continue;
            least[bit] = total;
            kept |= Word(1) << bit;
            for (size_t i = 0; i < inputWords.size(); i++)
              best[i] = (best[i] & ~(Word(1) << bit)) | (inputWords[i] & (Word(1) << bit));
          }
          lanes &= changed;
        }
        inputWords.swap(best);
        simulateGood(circuit, inputWords, good);
        countSwitching(circuit, good, counts);
        over = overBound(circuit, counts) & mask;
        captureFilled += __builtin_popcountll(kept & ~over);
      }

      // Return the solver's bits to the quiet state in halves where each test
      // still detects its fault without them, every test of the word at once
      // and four halvings deep at most, since each step simulates the word
      std::vector<std::vector<int>> differ(64);
      for (size_t bit = 0; bit < solved.size(); bit++) {
        if (!(over >> bit & 1)) continue;
        for (size_t i = 0; i < inputWords.size(); i++)
          if ((assigned[i] >> bit & 1) && ((inputWords[i] ^ base[i]) >> bit & 1)) differ[bit].push_back(i);
      }
      std::function<void(int, double, double, Word)> relax = [&](int depth, double low, double high, Word lanes) {
        Word flipped = 0;
        auto flip = [&](Word which) {
          for (int bit = 0; bit < 64; bit++) {
            if (!(which >> bit & 1)) continue;
            size_t size = differ[bit].size(), first = (size_t)(low * size), last = (size_t)(high * size);
            for (size_t k = first; k < last; k++) inputWords[differ[bit][k]] ^= Word(1) << bit;
          }
        };
        for (int bit = 0; bit < 64; bit++) {
          if (!(lanes >> bit & 1)) continue;
          size_t size = differ[bit].size();
          if ((size_t)(high * size) > (size_t)(low * size)) flipped |= Word(1) << bit;
        }
        if (!flipped) return;
        flip(flipped);
        simulateGood(circuit, inputWords, good);
        Word kept = 0;
        for (int bit = 0; bit < 64; bit++)
          if ((flipped >> bit & 1) && propagators[0].run(circuit.faults[solved[bit]], good, false, Word(1) << bit))
            kept |= Word(1) << bit;
        flip(flipped & ~kept);
        if (depth < 4 && (flipped & ~kept)) {
          relax(depth + 1, low, (low + high) / 2, flipped & ~kept);
          relax(depth + 1, (low + high) / 2, high, flipped & ~kept);
        }
      };
      if (over) relax(0, 0.0, 1.0, over);
      if (over) {
        simulateGood(circuit, inputWords, good);
        countSwitching(circuit, good, counts);
        over = overBound(circuit, counts) & mask;
      }
      for (size_t bit = 0; bit < solved.size(); bit++) {
        if (!(over >> bit & 1)) continue;
        Fault &fault = circuit.faults[solved[bit]];
        fault.status = POWER;
        std::printf("fault_engine: %s stuck-at-%d: its test is over a power bound (%d toggles, %d gates, %d memories "
                    "in the busiest group) and is dropped\n", fault.name.c_str(), fault.value,
                    worstCounts(counts, bit, 0), worstCounts(counts, bit, 1), worstCounts(counts, bit, 2));
      }
      mask &= ~over;
    }
    if (mask) {
      simulateGood(circuit, inputWords, good);
      // Each test must detect its own fault in simulation
      for (size_t bit = 0; bit < solved.size(); bit++) {
        if (!(mask >> bit & 1)) continue;
        Fault &fault = circuit.faults[solved[bit]];
        Word detected = propagators[0].run(fault, good, true);
        if (!(detected >> bit & 1))
          fail("the solver's test for " + fault.name + " stuck-at-" + std::to_string(fault.value) +
               " does not detect it in simulation, so the cell models and the clauses disagree");
      }
      std::vector<int> pending;
      for (int f = 0; f < (int)circuit.faults.size(); f++)
        if (circuit.faults[f].status == OPEN && reachable(circuit.faults[f], reach)) pending.push_back(f);
      simulateWord(inputWords, mask, -1, SAT, pending);
      satWords.push_back(inputWords);
      satMasks.push_back(mask);
      satPatterns += __builtin_popcountll(mask);
    }
    size_t open = 0;
    for (int f : targets) open += circuit.faults[f].status == OPEN;
    if (++batches % 10 == 0 || !open) {
      std::printf("fault_engine: %ld solver batches, %ld tests, %zu unsatisfiable, %zu graded faults open, %.1f s\n",
                  batches, satPatterns, unsatisfied.size(), open, now() - start);
      std::fflush(stdout);
    }
  }

  // Reverse-order compaction: walk the kept patterns from the last and keep
  // one only where it detects a fault that no later pattern detects
  long keptBefore = randomKept + satPatterns;
  if (keptBefore) {
    std::vector<int> pending;
    for (int f = 0; f < (int)circuit.faults.size(); f++) {
      const Fault &fault = circuit.faults[f];
      if (fault.status == RANDOM || fault.status == SAT) pending.push_back(f);
    }
    size_t total = words.size() + satWords.size();
    std::vector<Word> credited(total, 0);
    for (size_t k = total; k-- > 0 && !pending.empty();) {
      bool fromSolver = k >= words.size();
      const std::vector<Word> &inputWords = fromSolver ? satWords[k - words.size()] : words[k];
      Word bits = 0;
      if (fromSolver) bits = satMasks[k - words.size()];
      else
        for (int bit = 0; bit < 64; bit++)
          if (useful[k * 64 + bit]) bits |= Word(1) << bit;
      if (!bits) continue;
      simulateGood(circuit, inputWords, good);
      std::vector<Word> caught(pending.size(), 0);
      std::atomic<size_t> next(0);
      std::vector<std::thread> workers;
      for (int t = 0; t < settings.threads; t++) {
        workers.emplace_back([&, t]() {
          while (true) {
            size_t position = next.fetch_add(1);
            if (position >= pending.size()) break;
            caught[position] = propagators[t].run(circuit.faults[pending[position]], good, false, bits);
          }
        });
      }
      for (auto &worker : workers) worker.join();
      std::vector<int> rest;
      for (size_t position = 0; position < pending.size(); position++) {
        if (caught[position]) credited[k] |= Word(1) << (63 - __builtin_clzll(caught[position]));
        else rest.push_back(pending[position]);
      }
      pending.swap(rest);
    }
    if (!pending.empty())
      fail(std::to_string(pending.size()) + " detected faults are not detected again in compaction");
    for (size_t w = 0; w < words.size(); w++)
      for (int bit = 0; bit < 64; bit++) useful[w * 64 + bit] = credited[w] >> bit & 1;
    for (size_t w = 0; w < satWords.size(); w++) satMasks[w] = credited[words.size() + w];
    randomKept = std::count(useful.begin(), useful.end(), 1);
    satPatterns = 0;
    for (Word mask : satMasks) satPatterns += __builtin_popcountll(mask);
    std::printf("fault_engine: compaction keeps %ld of %ld patterns (%ld random, %ld from the solver), %.1f s\n",
                randomKept + satPatterns, keptBefore, randomKept, satPatterns, now() - start);
    std::fflush(stdout);
  }

  // Faults without a test: redundant, or shadowed by a memory where opening the memories gives one
  std::vector<int> proven;
  for (int f = 0; f < (int)circuit.faults.size(); f++) {
    Fault &fault = circuit.faults[f];
    if (fault.kind == GRADED && fault.status == OPEN) proven.push_back(f);
  }
  std::printf("fault_engine: %zu graded faults without a test%s\n", proven.size(),
              memories && settings.shadow ? ", checked again with the memories opened" : "");
  if (!memories || !settings.shadow) {
    for (int f : proven) circuit.faults[f].status = REDUNDANT;
  } else {
    // Random patterns first, with the memory outputs driven and the memory inputs observed
    Circuit opened = circuit;
    for (int net = 0; net < opened.nets; net++)
      if (opened.unknown[net] == 1) {
        opened.unknown[net] = -1;
        opened.inputs.push_back(net);
      }
    for (int net : opened.memoryInputs)
      if (!opened.isObserved[net]) {
        opened.isObserved[net] = 1;
        opened.observed.push_back(net);
      }
    std::vector<Propagator> openPropagators;
    for (int t = 0; t < settings.threads; t++) openPropagators.emplace_back(opened);
    for (int w = 0; w < settings.words && !proven.empty(); w++) {
      std::vector<Word> inputWords(opened.inputs.size());
      for (auto &word : inputWords) word = mix(state);
      simulateGood(opened, inputWords, good);
      std::atomic<size_t> next(0);
      std::vector<std::thread> workers;
      for (int t = 0; t < settings.threads; t++) {
        workers.emplace_back([&, t]() {
          while (true) {
            size_t position = next.fetch_add(1);
            if (position >= proven.size()) break;
            Fault &fault = opened.faults[proven[position]];
            if (openPropagators[t].run(fault, good, false)) fault.status = SHADOW;
          }
        });
      }
      for (auto &worker : workers) worker.join();
      std::vector<int> rest;
      for (int f : proven) {
        if (opened.faults[f].status == SHADOW) circuit.faults[f].status = SHADOW;
        else rest.push_back(f);
      }
      if (rest.size() != proven.size() && (w % 8 == 7 || rest.empty()))
        std::printf("fault_engine: memories opened, random word %d, %zu faults left\n", w + 1, rest.size());
      proven.swap(rest);
    }
    std::printf("fault_engine: %zu faults left for the solver with the memories opened\n", proven.size());
    std::fflush(stdout);
    auto openRegion = unknownRegion(circuit, true);
    std::atomic<size_t> next(0);
    std::vector<std::thread> workers;
    for (int t = 0; t < settings.threads; t++) {
      workers.emplace_back([&, t]() {
        Encoder encoder(circuit, openRegion, true);
        std::string path = settings.work + "/shadow_" + std::to_string(t) + ".cnf";
        while (true) {
          size_t position = next.fetch_add(1);
          if (position >= proven.size()) break;
          Fault &fault = circuit.faults[proven[position]];
          if (!encoder.build(fault)) {
            fault.status = REDUNDANT;
            continue;
          }
          encoder.write(path);
          Answer answer = solve(settings, path, encoder.variables);
          fault.status = answer.verdict == 1 ? SHADOW : answer.verdict == 0 ? REDUNDANT : UNDECIDED;
        }
      });
    }
    for (auto &worker : workers) worker.join();
  }

  // Results, one line a fault
  FILE *results = std::fopen(settings.results.c_str(), "w");
  if (!results) fail("cannot write " + settings.results);
  std::fprintf(results, "random_words %zu\nrandom_patterns %ld\nrandom_kept %ld\nsat_calls %ld\nsat_patterns %ld\n"
               "masked_in_cell %ld\nbefore_compaction %ld\npower_refilled %ld\npower_dropped %ld\npower_capture_filled %ld\n"
               "fill_level %d\nseconds %.1f\n",
               words.size(), randomPatterns, randomKept, satCalls, satPatterns, masked, keptBefore, refilled, dropped,
               captureFilled, fillLevel,
               now() - start);
  for (auto &fault : circuit.faults) std::fprintf(results, "fault %s\n", STATUS_NAMES[fault.status]);
  std::fclose(results);

  // Good-machine captures of the first tests, for the comparison with the simulator
  FILE *patterns = std::fopen(settings.patterns.c_str(), "w");
  if (!patterns) fail("cannot write " + settings.patterns);
  int written = 0;
  auto dump = [&](const std::vector<Word> &inputWords, int bit, const char *source) {
    simulateGood(circuit, inputWords, good);
    std::fprintf(patterns, "pattern %s\ninputs ", source);
    for (size_t i = 0; i < circuit.inputs.size(); i++) std::fputc('0' + (int)(inputWords[i] >> bit & 1), patterns);
    std::fprintf(patterns, "\ncaptures ");
    for (int net : circuit.observed) {
      int high = good.one[net] >> bit & 1, low = good.zero[net] >> bit & 1;
      std::fputc(high && !low ? '1' : low && !high ? '0' : 'x', patterns);
    }
    std::fprintf(patterns, "\n");
    written++;
  };
  for (size_t w = 0; w < satWords.size() && written < settings.cross; w++)
    for (int bit = 0; bit < 64 && written < settings.cross; bit++)
      if (satMasks[w] >> bit & 1) dump(satWords[w], bit, "solver");
  for (size_t w = 0; w < words.size() && written < settings.cross; w++) dump(words[w], 0, "random");
  std::fclose(patterns);

  // Every kept pattern, random ones first, with its switching
  if (!settings.dump.empty()) {
    FILE *body = std::fopen(settings.dump.c_str(), "w");
    FILE *power = settings.power.empty() ? nullptr : std::fopen(settings.power.c_str(), "w");
    if (!body || (!settings.power.empty() && !power)) fail("cannot write " + settings.dump);
    long index = 0;
    std::string text;
    auto write = [&](const std::vector<Word> &inputWords, Word bits, const char *source) {
      if (!bits) return;
      simulateGood(circuit, inputWords, good);
      countSwitching(circuit, good, counts);
      for (int bit = 0; bit < 64; bit++) {
        if (!(bits >> bit & 1)) continue;
        std::fprintf(body, "pattern %ld %s\n", index++, source);
        for (const Dump &dump : circuit.dumps) {
          text.assign(dump.nets.size(), 'x');
          for (size_t i = 0; i < dump.nets.size(); i++) {
            if (dump.codes[i] == 2) continue;
            int high = good.one[dump.nets[i]] >> bit & 1, low = good.zero[dump.nets[i]] >> bit & 1;
            if (high != low) text[i] = '0' + (high ^ dump.codes[i]);
          }
          std::fprintf(body, "%s %s\n", dump.label.c_str(), text.c_str());
        }
        int total[3] = {0, 0, 0};
        for (size_t group = 0; group < circuit.groups.size(); group++)
          for (int kind = 0; kind < 3; kind++) {
            int count = counts[(group * 64 + bit) * 3 + kind];
            total[kind] += count;
            if (power) std::fprintf(power, "%d%c", count, group + 1 == circuit.groups.size() && kind == 2 ? '\n' : ' ');
          }
        std::fprintf(body, "switching %d %d %d\nend\n", total[0], total[1], total[2]);
      }
    };
    for (size_t w = 0; w < words.size(); w++) {
      Word bits = 0;
      for (int bit = 0; bit < 64; bit++)
        if (useful[w * 64 + bit]) bits |= Word(1) << bit;
      write(words[w], bits, "random");
    }
    for (size_t w = 0; w < satWords.size(); w++) write(satWords[w], satMasks[w], "solver");
    std::fclose(body);
    if (power) std::fclose(power);
    std::printf("fault_engine: %ld patterns written to %s\n", index, settings.dump.c_str());
  }
  std::printf("fault_engine: done in %.1f s\n", now() - start);
  return 0;
}
