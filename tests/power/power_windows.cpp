#include <cstdio>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include "Vpdec_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

// A SAIF dump counts a rise for every net that is high when it opens. So each window opens two dumps at once,
// closes one of them straight away and the other at the end, and the difference holds only the window.
struct Window {
  std::string name;
  double start_ns;
  double end_ns;
  bool opened;
  std::unique_ptr<VerilatedSaifC> start;
  std::unique_ptr<VerilatedSaifC> end;
};

// +power_windows=NAME:START:END,... in ns
static std::vector<Window> parse_windows(VerilatedContext* context) {
  std::vector<Window> windows;
  const std::string argument = context->commandArgsPlusMatch("power_windows=");
  if (argument.empty()) {
    return windows;
  }
  std::stringstream list(argument.substr(argument.find('=') + 1));
  std::string item;
  while (std::getline(list, item, ',')) {
    std::stringstream fields(item);
    std::string name, start, end;
    std::getline(fields, name, ':');
    std::getline(fields, start, ':');
    std::getline(fields, end, ':');
    windows.push_back({name, std::stod(start), std::stod(end), false, nullptr, nullptr});
  }
  return windows;
}

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  auto top = std::make_unique<Vpdec_tb>(context.get());

  std::vector<Window> windows = parse_windows(context.get());
  for (Window& window : windows) {
    window.start.reset(new VerilatedSaifC);
    window.end.reset(new VerilatedSaifC);
    top->trace(window.start.get(), 99);
    top->trace(window.end.get(), 99);
  }

  // SIMULATION
  const double ticks_per_ns = 1e3;
  while (!context->gotFinish()) {
    top->eval();
    const uint64_t now = context->time();
    for (Window& window : windows) {
      if (!window.opened && now >= window.start_ns * ticks_per_ns) {
        window.opened = true;
        window.start->open((window.name + "_start.saif").c_str());
        window.end->open((window.name + "_end.saif").c_str());
        window.start->dump(now);
        window.start->close();
        printf("power window %s opened at %.3f ns\n", window.name.c_str(), now / ticks_per_ns);
      }
      if (window.end->isOpen()) {
        window.end->dump(now);
        if (now >= window.end_ns * ticks_per_ns) {
          window.end->close();
          printf("power window %s closed at %.3f ns\n", window.name.c_str(), now / ticks_per_ns);
        }
      }
    }
    if (!top->eventsPending()) {
      break;
    }
    context->time(top->nextTimeSlot());
  }
  top->final();
  return 0;
}
