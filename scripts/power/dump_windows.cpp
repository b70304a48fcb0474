// ============================================================================
// dump_windows.cpp
// Bench main that dumps activity in time windows
// ============================================================================

#include "Vbench.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

#include <cmath>
#include <cstdio>
#include <fstream>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

struct Window {
    std::string name;
    uint64_t    from;
    uint64_t    to;
    std::string path;
};

// ---------------------------------------------------------------- windows
// One line per window: name, start and end in ns, VCD path. Windows must
// follow one another without overlap.
static bool read_windows(const std::string& path, double precision_ps, std::vector<Window>& windows) {
    std::ifstream file(path);
    if (!file) {
        std::printf("DUMP ERROR: cannot read %s\n", path.c_str());
        return false;
    }
    std::string line;
    while (std::getline(file, line)) {
        if (line.empty() || line[0] == '#') continue;
        std::istringstream fields(line);
        Window window;
        double from_ns;
        double to_ns;
        if (!(fields >> window.name >> from_ns >> to_ns >> window.path) || to_ns <= from_ns) {
            std::printf("DUMP ERROR: bad window line '%s'\n", line.c_str());
            return false;
        }
        window.from = static_cast<uint64_t>(std::llround(from_ns * 1000.0 / precision_ps));
        window.to   = static_cast<uint64_t>(std::llround(to_ns * 1000.0 / precision_ps));
        if (!windows.empty() && window.from < windows.back().to) {
            std::printf("DUMP ERROR: window %s starts before %s ends\n", window.name.c_str(),
                        windows.back().name.c_str());
            return false;
        }
        windows.push_back(window);
    }
    return true;
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vbench> top{new Vbench{context.get(), "TOP"}};

    // Time steps are counted in the bench's precision (1 ps for 1ns/1ps).
    const double precision_ps = std::pow(10.0, context->timeprecision() + 12);
    std::vector<Window> windows;
    const char* plusarg = context->commandArgsPlusMatch("dump_windows=");
    if (plusarg[0]) {
        const std::string path = std::string(plusarg).substr(std::string("+dump_windows=").size());
        if (!read_windows(path, precision_ps, windows)) return 1;
    }
    const char* scope = context->commandArgsPlusMatch("dump_scope=");
    std::string dump_scope = "TOP";
    if (scope[0]) dump_scope = std::string(scope).substr(std::string("+dump_scope=").size());

    // ---------------------------------------------------------------- run
    size_t index = 0;
    std::unique_ptr<VerilatedVcdC> trace;
    while (!context->gotFinish()) {
        top->eval();
        const uint64_t now = context->time();

        if (index < windows.size()) {
            const Window& window = windows[index];
            if (!trace && now >= window.from) {
                if (now != window.from) {
                    std::printf("DUMP ERROR: window %s missed its start\n", window.name.c_str());
                    return 1;
                }
                trace.reset(new VerilatedVcdC);
                top->trace(trace.get(), 99);
                trace->dumpvars(2, dump_scope);
                trace->open(window.path.c_str());
                trace->dump(now);
                std::printf("DUMP %s open at %.3f ns\n", window.name.c_str(), now * precision_ps / 1000.0);
            } else if (trace) {
                trace->dump(now);
            }
            if (trace && now >= window.to) {
                trace->close();
                trace.reset();
                std::printf("DUMP %s closed at %.3f ns\n", window.name.c_str(), now * precision_ps / 1000.0);
                index++;
            }
        }

        if (!top->eventsPending()) break;
        uint64_t next = top->nextTimeSlot();

        // Stop exactly at each window edge, so the dump spans the window.
        if (index < windows.size()) {
            const Window& window = windows[index];
            if (!trace && now < window.from && next > window.from) next = window.from;
            if (trace && next > window.to) next = window.to;
        }
        context->time(next);
    }
    top->final();

    if (index < windows.size()) {
        std::printf("DUMP ERROR: the run ended before window %s closed\n", windows[index].name.c_str());
        return 1;
    }
    return 0;
}
