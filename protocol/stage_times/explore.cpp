// Stage-time search

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <sstream>
#include <string>
#include <unordered_map>
#include <vector>

using std::string;
using std::vector;

typedef unsigned __int128 Bits;

[[noreturn]] static void fail(const string &message) {
  printf("FAIL %s\n", message.c_str());
  fflush(stdout);
  exit(1);
}

struct Model {
  unsigned max_var = 0;
  vector<unsigned> inputs, latches, next, init, outputs, and_lhs, and_a, and_b;
  vector<string> input_names, output_names;
};

static vector<unsigned> numbers(const string &line, const string &path) {
  std::istringstream stream(line);
  vector<unsigned> values;
  string word;
  while (stream >> word) {
    if (word.find_first_not_of("0123456789") != string::npos) fail("unparsed line in " + path + ": " + line);
    values.push_back(std::stoul(word));
  }
  return values;
}

// Read an ASCII AIGER file and the symbol map that the synthesis wrote
static Model load(const string &path, const string &map_path) {
  Model model;
  std::ifstream file(path);
  if (!file) fail("cannot read " + path);
  string line;
  std::getline(file, line);
  std::istringstream header(line);
  string magic;
  unsigned inputs = 0, latches = 0, outputs = 0, ands = 0;
  header >> magic >> model.max_var >> inputs >> latches >> outputs >> ands;
  if (magic != "aag" || !header) fail("not an ASCII AIGER header: " + line);

  for (unsigned i = 0; i < inputs; i++) {
    std::getline(file, line);
    vector<unsigned> v = numbers(line, path);
    if (v.size() != 1) fail("bad input line: " + line);
    model.inputs.push_back(v[0]);
  }
  for (unsigned i = 0; i < latches; i++) {
    std::getline(file, line);
    vector<unsigned> v = numbers(line, path);
    if (v.size() < 2 || v.size() > 3) fail("bad latch line: " + line);
    model.latches.push_back(v[0]);
    model.next.push_back(v[1]);
    // an init equal to the latch's own literal means no reset value
    model.init.push_back(v.size() == 3 ? (v[2] == v[0] ? 2 : v[2]) : 0);
    if (model.init.back() > 2) fail("bad latch init: " + line);
  }
  for (unsigned i = 0; i < outputs; i++) {
    std::getline(file, line);
    vector<unsigned> v = numbers(line, path);
    if (v.size() != 1) fail("bad output line: " + line);
    model.outputs.push_back(v[0]);
  }
  for (unsigned i = 0; i < ands; i++) {
    std::getline(file, line);
    vector<unsigned> v = numbers(line, path);
    if (v.size() != 3) fail("bad and line: " + line);
    model.and_lhs.push_back(v[0]);
    model.and_a.push_back(v[1]);
    model.and_b.push_back(v[2]);
  }
  if (!file) fail("truncated model " + path);

  std::ifstream map(map_path);
  if (!map) fail("cannot read " + map_path);
  model.input_names.resize(inputs);
  model.output_names.resize(outputs);
  while (std::getline(map, line)) {
    std::istringstream fields(line);
    string kind, name;
    unsigned index = 0, bit = 0;
    if (!(fields >> kind >> index >> bit >> name)) fail("unparsed line in " + map_path + ": " + line);
    if (kind == "input" && index < inputs) model.input_names[index] = name;
    else if (kind == "output" && index < outputs) model.output_names[index] = name;
    else if (kind != "latch" && kind != "init" && kind != "input" && kind != "output") fail("unparsed line in " + map_path + ": " + line);
  }
  return model;
}

// Three-valued state: a latch is 0, 1 or unknown (no reset value yet)
struct State {
  Bits value = 0;
  Bits known = 0;
  bool operator==(const State &other) const { return value == other.value && known == other.known; }
};

struct StateHash {
  size_t operator()(const State &s) const {
    uint64_t a = (uint64_t)s.value, b = (uint64_t)(s.value >> 64);
    uint64_t c = (uint64_t)s.known, d = (uint64_t)(s.known >> 64);
    uint64_t h = a * 0x9E3779B97F4A7C15ull;
    h ^= (b + 0x7F4A7C15ull) * 0xC2B2AE3D27D4EB4Full;
    h ^= (c + 0x165667B19E3779F9ull) * 0x94D049BB133111EBull;
    h ^= d + (h << 6) + (h >> 2);
    return h;
  }
};

struct Edge {
  int to;
  uint8_t events;
  uint8_t weight;
};

struct Measure {
  string kind;  // span, queue or spacing
  string label;
  int start = -1;
  int end = -1;
};

int main(int argc, char **argv) {
  string model_path, map_path, uncounted;
  vector<string> free_names, event_names;
  vector<std::pair<string, int>> fixed;
  vector<Measure> measures;
  int max_pending = 2;
  long max_nodes = 30000000;

  auto event_index = [&](const string &name) {
    for (size_t i = 0; i < event_names.size(); i++)
      if (event_names[i] == name) return (int)i;
    event_names.push_back(name);
    return (int)event_names.size() - 1;
  };

  for (int i = 1; i < argc; i++) {
    string arg = argv[i];
    auto value = [&]() {
      if (i + 1 >= argc) fail("missing value after " + arg);
      return string(argv[++i]);
    };
    if (arg == "--model") model_path = value();
    else if (arg == "--map") map_path = value();
    else if (arg == "--free") {
      std::istringstream list(value());
      string name;
      while (std::getline(list, name, ',')) free_names.push_back(name);
    } else if (arg == "--fix") {
      string setting = value();
      size_t eq = setting.find('=');
      if (eq == string::npos) fail("bad --fix " + setting);
      fixed.push_back({setting.substr(0, eq), std::atoi(setting.c_str() + eq + 1)});
    } else if (arg == "--uncounted") uncounted = value();
    else if (arg == "--pending") max_pending = std::atoi(value().c_str());
    else if (arg == "--max-nodes") max_nodes = std::atol(value().c_str());
    else if (arg == "--span" || arg == "--queue" || arg == "--spacing") {
      std::istringstream spec(value());
      Measure m;
      string start, end;
      m.kind = arg.substr(2);
      std::getline(spec, m.label, ':');
      std::getline(spec, start, ':');
      std::getline(spec, end, ':');
      if (m.label.empty() || start.empty() || (m.kind != "spacing" && end.empty())) fail("bad " + arg + " " + spec.str());
      m.start = event_index(start);
      m.end = m.kind == "spacing" ? m.start : event_index(end);
      measures.push_back(m);
    } else fail("unknown option " + arg);
  }
  if (model_path.empty() || measures.empty()) fail("usage: explore --model M.aag --free A,B --span LABEL:START:END ...");
  if (map_path.empty()) map_path = model_path.substr(0, model_path.size() - 4) + ".map";
  if (event_names.size() > 8) fail("at most 8 events");
  if (!uncounted.empty() && std::find(free_names.begin(), free_names.end(), uncounted) == free_names.end())
    fail("uncounted input " + uncounted + " is not free");

  Model model = load(model_path, map_path);
  const unsigned latch_count = model.latches.size();
  if (latch_count > 120) fail("more than 120 latches");
  if (free_names.size() > 12) fail("more than 12 free inputs");

  // Map the inputs: every input but the clock is free or fixed
  const unsigned combos = 1u << free_names.size();
  const unsigned words = (combos + 63) / 64;
  vector<int> free_of_input(model.inputs.size(), -1), fixed_of_input(model.inputs.size(), -1);
  vector<bool> free_used(free_names.size(), false);
  for (size_t i = 0; i < model.inputs.size(); i++) {
    const string &name = model.input_names[i];
    if (name.empty()) fail("input " + std::to_string(i) + " has no name");
    auto f = std::find(free_names.begin(), free_names.end(), name);
    if (f != free_names.end()) {
      free_of_input[i] = f - free_names.begin();
      free_used[free_of_input[i]] = true;
      continue;
    }
    bool found = false;
    for (auto &[fname, fvalue] : fixed)
      if (fname == name) {
        fixed_of_input[i] = fvalue ? 1 : 0;
        found = true;
      }
    if (!found && name != "clk") fail("input " + name + " is neither free nor fixed");
    if (!found) fixed_of_input[i] = 0;
  }
  for (size_t f = 0; f < free_names.size(); f++)
    if (!free_used[f]) fail("no input named " + free_names[f]);
  int uncounted_free = -1;
  if (!uncounted.empty()) uncounted_free = std::find(free_names.begin(), free_names.end(), uncounted) - free_names.begin();

  vector<int> event_output(event_names.size(), -1);
  for (size_t e = 0; e < event_names.size(); e++) {
    for (size_t o = 0; o < model.output_names.size(); o++)
      if (model.output_names[o] == event_names[e]) event_output[e] = o;
    if (event_output[e] < 0) fail("no output named " + event_names[e]);
  }

  unsigned unknown_at_start = 0;
  for (unsigned l = 0; l < latch_count; l++) unknown_at_start += model.init[l] == 2;
  printf("model %s: %zu inputs (%zu free), %u latches (%u without a reset value), %zu and gates\n",
         model_path.c_str(), model.inputs.size(), free_names.size(), latch_count, unknown_at_start, model.and_lhs.size());
  fflush(stdout);

  // Evaluate one state for every input combination at once: bit m of a word
  // holds combination m. Each variable carries masks for 1 and for 0, and a
  // bit clear in both is unknown.
  vector<uint64_t> one((model.max_var + 1) * words), zero((model.max_var + 1) * words);
  vector<uint64_t> input_pattern(free_names.size() * words);
  for (size_t f = 0; f < free_names.size(); f++)
    for (unsigned m = 0; m < combos; m++)
      if ((m >> f) & 1) input_pattern[f * words + m / 64] |= 1ull << (m % 64);
  const uint64_t live_mask = combos >= 64 ? ~0ull : ((1ull << combos) - 1);

  auto literal = [&](unsigned lit, unsigned w, uint64_t &is_one, uint64_t &is_zero) {
    unsigned v = lit >> 1;
    if (lit & 1) {
      is_one = zero[v * words + w];
      is_zero = one[v * words + w];
    } else {
      is_one = one[v * words + w];
      is_zero = zero[v * words + w];
    }
  };

  struct Step {
    State next;
    unsigned events;
    int weight;
  };
  vector<Step> steps(combos);

  auto evaluate = [&](const State &s) {
    for (unsigned w = 0; w < words; w++) {
      one[w] = 0;
      zero[w] = ~0ull;
    }
    for (size_t i = 0; i < model.inputs.size(); i++) {
      unsigned v = model.inputs[i] >> 1;
      for (unsigned w = 0; w < words; w++) {
        uint64_t pattern = free_of_input[i] >= 0 ? input_pattern[free_of_input[i] * words + w]
                                                  : (fixed_of_input[i] ? ~0ull : 0ull);
        one[v * words + w] = pattern;
        zero[v * words + w] = ~pattern;
      }
    }
    for (unsigned l = 0; l < latch_count; l++) {
      unsigned v = model.latches[l] >> 1;
      bool known = (s.known >> l) & 1, high = (s.value >> l) & 1;
      for (unsigned w = 0; w < words; w++) {
        one[v * words + w] = known && high ? ~0ull : 0;
        zero[v * words + w] = known && !high ? ~0ull : 0;
      }
    }
    for (size_t a = 0; a < model.and_lhs.size(); a++) {
      unsigned v = model.and_lhs[a] >> 1;
      for (unsigned w = 0; w < words; w++) {
        uint64_t a1, a0, b1, b0;
        literal(model.and_a[a], w, a1, a0);
        literal(model.and_b[a], w, b1, b0);
        one[v * words + w] = a1 & b1;
        zero[v * words + w] = a0 | b0;
      }
    }
    for (unsigned m = 0; m < combos; m++) {
      steps[m].next = State();
      steps[m].events = 0;
      steps[m].weight = (uncounted_free >= 0 && ((m >> uncounted_free) & 1)) ? 0 : 1;
    }
    for (unsigned l = 0; l < latch_count; l++) {
      for (unsigned w = 0; w < words; w++) {
        uint64_t is_one, is_zero;
        literal(model.next[l], w, is_one, is_zero);
        uint64_t bits = w + 1 == words ? live_mask : ~0ull;
        for (unsigned b = 0; b < 64 && w * 64 + b < combos; b++) {
          uint64_t bit = 1ull << b;
          if (!(bits & bit)) continue;
          State &n = steps[w * 64 + b].next;
          if (is_one & bit) {
            n.value |= (Bits)1 << l;
            n.known |= (Bits)1 << l;
          } else if (is_zero & bit) {
            n.known |= (Bits)1 << l;
          }
        }
      }
    }
    for (size_t e = 0; e < event_names.size(); e++) {
      unsigned lit = model.outputs[event_output[e]];
      for (unsigned w = 0; w < words; w++) {
        uint64_t is_one, is_zero;
        literal(lit, w, is_one, is_zero);
        for (unsigned b = 0; b < 64 && w * 64 + b < combos; b++) {
          uint64_t bit = 1ull << b;
          if (!((is_one | is_zero) & bit)) fail("output " + event_names[e] + " depends on a register without a reset value");
          if (is_one & bit) steps[w * 64 + b].events |= 1u << e;
        }
      }
    }
  };

  // Reachable nodes: a state and the number of queued items (started, not ended)
  vector<int> queued_start, queued_end;
  for (auto &m : measures)
    if (m.kind == "queue") {
      queued_start.push_back(m.start);
      queued_end.push_back(m.end);
    }
  if (queued_start.size() > 1) fail("at most one queue measure");
  const int queue_start = queued_start.empty() ? -1 : queued_start[0];
  const int queue_end = queued_end.empty() ? -1 : queued_end[0];

  struct NodeKey {
    State state;
    int pending;
    bool operator==(const NodeKey &o) const { return state == o.state && pending == o.pending; }
  };
  struct NodeHash {
    size_t operator()(const NodeKey &k) const { return StateHash()(k.state) * 31 + k.pending; }
  };
  std::unordered_map<NodeKey, int, NodeHash> index;
  vector<NodeKey> nodes;
  vector<size_t> first_edge;
  vector<Edge> edges;

  auto node_of = [&](const State &s, int pending) {
    NodeKey key{s, pending};
    auto it = index.find(key);
    if (it != index.end()) return it->second;
    int id = nodes.size();
    index.emplace(key, id);
    nodes.push_back(key);
    return id;
  };

  State reset;
  for (unsigned l = 0; l < latch_count; l++) {
    if (model.init[l] == 2) continue;
    reset.known |= (Bits)1 << l;
    if (model.init[l] == 1) reset.value |= (Bits)1 << l;
  }
  node_of(reset, 0);

  vector<Edge> out;
  for (size_t n = 0; n < nodes.size(); n++) {
    NodeKey key = nodes[n];
    evaluate(key.state);
    out.clear();
    for (unsigned m = 0; m < combos; m++) {
      int pending = key.pending;
      if (queue_start >= 0) {
        pending += ((steps[m].events >> queue_start) & 1) - ((steps[m].events >> queue_end) & 1);
        if (pending < 0 || pending > max_pending)
          fail("queue holds " + std::to_string(pending) + " items, outside 0 to " + std::to_string(max_pending));
      }
      int to = node_of(steps[m].next, pending);
      out.push_back({to, (uint8_t)steps[m].events, (uint8_t)steps[m].weight});
    }
    std::sort(out.begin(), out.end(), [](const Edge &a, const Edge &b) {
      return std::tie(a.to, a.events, a.weight) < std::tie(b.to, b.events, b.weight);
    });
    out.erase(std::unique(out.begin(), out.end(), [](const Edge &a, const Edge &b) {
                return a.to == b.to && a.events == b.events && a.weight == b.weight;
              }), out.end());
    first_edge.push_back(edges.size());
    edges.insert(edges.end(), out.begin(), out.end());
    if ((long)nodes.size() > max_nodes) fail("search stopped at " + std::to_string(max_nodes) + " states, incomplete");
  }
  first_edge.push_back(edges.size());
  const int node_count = nodes.size();
  printf("states %d\n", node_count);
  fflush(stdout);

  // Longest counted path from each graph node to an ending edge. Cycles of
  // uncounted steps are allowed; a counted step on a cycle reachable from a
  // start makes the time unbounded.
  struct Graph {
    vector<size_t> first;
    vector<int> to;  // -1: the edge ends the measurement
    vector<uint8_t> weight;
  };
  auto longest = [&](const Graph &g, const vector<int> &starts, const string &label) {
    int n = g.first.size() - 1;
    vector<char> live(n, 0);
    vector<int> queue;
    for (int s : starts)
      if (!live[s]) {
        live[s] = 1;
        queue.push_back(s);
      }
    for (size_t q = 0; q < queue.size(); q++)
      for (size_t e = g.first[queue[q]]; e < g.first[queue[q] + 1]; e++)
        if (g.to[e] >= 0 && !live[g.to[e]]) {
          live[g.to[e]] = 1;
          queue.push_back(g.to[e]);
        }

    // Tarjan's components, numbered successors first
    vector<int> order(n, -1), low(n, 0), component(n, -1);
    vector<char> on_stack(n, 0);
    vector<int> stack;
    vector<std::pair<int, size_t>> call;
    int counter = 0, components = 0;
    for (int root = 0; root < n; root++) {
      if (!live[root] || order[root] >= 0) continue;
      call.push_back({root, g.first[root]});
      order[root] = low[root] = counter++;
      stack.push_back(root);
      on_stack[root] = 1;
      while (!call.empty()) {
        int v = call.back().first;
        size_t &e = call.back().second;
        if (e < g.first[v + 1]) {
          int w = g.to[e++];
          if (w < 0) continue;
          if (order[w] < 0) {
            order[w] = low[w] = counter++;
            stack.push_back(w);
            on_stack[w] = 1;
            call.push_back({w, g.first[w]});
          } else if (on_stack[w]) {
            low[v] = std::min(low[v], order[w]);
          }
          continue;
        }
        if (low[v] == order[v]) {
          while (true) {
            int w = stack.back();
            stack.pop_back();
            on_stack[w] = 0;
            component[w] = components;
            if (w == v) break;
          }
          components++;
        }
        call.pop_back();
        if (!call.empty()) low[call.back().first] = std::min(low[call.back().first], low[v]);
      }
    }
    vector<vector<int>> members(components);
    for (int v = 0; v < n; v++)
      if (live[v]) members[component[v]].push_back(v);
    vector<long> best(components, -1), result(n, -1);
    for (int c = 0; c < components; c++) {
      long b = -1;
      for (int v : members[c])
        for (size_t e = g.first[v]; e < g.first[v + 1]; e++) {
          int w = g.to[e];
          if (w < 0) {
            b = std::max(b, 0L);
          } else if (component[w] == c) {
            if (g.weight[e]) fail(label + " unbounded: a counted cycle never ends it");
          } else if (best[component[w]] >= 0) {
            b = std::max(b, g.weight[e] + best[component[w]]);
          } else {
            fail(label + " incomplete: a reachable state never ends it");
          }
        }
      if (b < 0) fail(label + " incomplete: a reachable state never ends it");
      best[c] = b;
      for (int v : members[c]) result[v] = b;
    }
    return result;
  };

  for (auto &m : measures) {
    if (m.kind == "span") {
      // from a start cycle to the next end cycle
      Graph g;
      g.first.push_back(0);
      for (int n = 0; n < node_count; n++) {
        for (size_t e = first_edge[n]; e < first_edge[n + 1]; e++) {
          bool ends = (edges[e].events >> m.end) & 1;
          g.to.push_back(ends ? -1 : edges[e].to);
          g.weight.push_back(ends ? 0 : edges[e].weight);
        }
        g.first.push_back(g.to.size());
      }
      vector<int> starts;
      for (size_t e = 0; e < edges.size(); e++)
        if ((edges[e].events >> m.start) & 1) starts.push_back(edges[e].to);
      if (starts.empty()) fail(m.label + ": no start reached");
      vector<long> f = longest(g, starts, m.label);
      long worst = 0;
      for (size_t e = 0; e < edges.size(); e++)
        if ((edges[e].events >> m.start) & 1) worst = std::max(worst, edges[e].weight + f[edges[e].to]);
      printf("%s %ld\n", m.label.c_str(), worst);
    } else if (m.kind == "queue") {
      // from a start cycle to the end cycle of the same item, items ending in order
      Graph g;
      g.first.push_back(0);
      for (int n = 0; n < node_count; n++)
        for (int ahead = 0; ahead < max_pending; ahead++) {
          for (size_t e = first_edge[n]; e < first_edge[n + 1]; e++) {
            bool ends = (edges[e].events >> m.end) & 1;
            if (ends && ahead == 0) {
              g.to.push_back(-1);
              g.weight.push_back(0);
            } else {
              g.to.push_back(edges[e].to * max_pending + (ends ? ahead - 1 : ahead));
              g.weight.push_back(edges[e].weight);
            }
          }
          g.first.push_back(g.to.size());
        }
      vector<int> starts;
      vector<std::pair<size_t, int>> start_edges;
      for (int n = 0; n < node_count; n++)
        for (size_t e = first_edge[n]; e < first_edge[n + 1]; e++)
          if ((edges[e].events >> m.start) & 1) {
            int ahead = nodes[n].pending - ((edges[e].events >> m.end) & 1);
            if (ahead < 0 || ahead >= max_pending) fail(m.label + ": an item starts with " + std::to_string(ahead) + " ahead of it");
            starts.push_back(edges[e].to * max_pending + ahead);
            start_edges.push_back({e, ahead});
          }
      if (starts.empty()) fail(m.label + ": no start reached");
      vector<long> h = longest(g, starts, m.label);
      long worst = 0;
      for (auto &[e, ahead] : start_edges)
        worst = std::max(worst, edges[e].weight + h[edges[e].to * max_pending + ahead]);
      printf("%s %ld\n", m.label.c_str(), worst);
    } else {
      // shortest time between two cycles of one event, every cycle counted
      vector<vector<int>> predecessors(node_count);
      vector<int> distance(node_count, -1), queue;
      for (int n = 0; n < node_count; n++)
        for (size_t e = first_edge[n]; e < first_edge[n + 1]; e++) {
          predecessors[edges[e].to].push_back(n);
          if (((edges[e].events >> m.start) & 1) && distance[n] < 0) {
            distance[n] = 0;
            queue.push_back(n);
          }
        }
      for (size_t q = 0; q < queue.size(); q++)
        for (int p : predecessors[queue[q]])
          if (distance[p] < 0) {
            distance[p] = distance[queue[q]] + 1;
            queue.push_back(p);
          }
      long shortest = -1;
      for (size_t e = 0; e < edges.size(); e++)
        if (((edges[e].events >> m.start) & 1) && distance[edges[e].to] >= 0) {
          long gap = 1 + distance[edges[e].to];
          if (shortest < 0 || gap < shortest) shortest = gap;
        }
      if (shortest < 0) fail(m.label + ": the event never repeats");
      printf("%s %ld\n", m.label.c_str(), shortest);
    }
    fflush(stdout);
  }
  printf("done\n");
  return 0;
}
