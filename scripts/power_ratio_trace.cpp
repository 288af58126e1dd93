#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vdfu_tb.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

// Value of +NAME=VALUE on the command line, or an empty string.
static std::string plusarg(VerilatedContext& context, const std::string& name) {
    const std::string match = context.commandArgsPlusMatch((name + "=").c_str());
    if (match.empty()) return "";
    return match.substr(name.size() + 2);
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto top = std::make_unique<Vdfu_tb>(context.get(), "");

    // TRACE WINDOW
    // The bench runs untraced unless a window is given, so that a first run can print it.
    const std::string path = plusarg(*context, "vcd");
    const std::string from_text = plusarg(*context, "vcd_from_ns");
    const std::string to_text = plusarg(*context, "vcd_to_ns");
    const bool tracing = !path.empty();
    if (tracing && (from_text.empty() || to_text.empty())) {
        std::fprintf(stderr, "power trace: +vcd needs +vcd_from_ns and +vcd_to_ns\n");
        return 2;
    }
    const double unit_ps = std::pow(10.0, context->timeprecision() + 12);
    const uint64_t from = tracing ? static_cast<uint64_t>(std::atof(from_text.c_str()) * 1000.0 / unit_ps) : 0;
    const uint64_t to = tracing ? static_cast<uint64_t>(std::atof(to_text.c_str()) * 1000.0 / unit_ps) : 0;

    // Only the nets of the design's own level are traced, not those inside the cell models.
    VerilatedVcdC trace;
    if (tracing) top->trace(&trace, 2);
    bool open = false;
    bool closed = false;

    // SIMULATION
    while (!context->gotFinish()) {
        top->eval();
        const uint64_t now = context->time();
        if (tracing && !open && !closed && now >= from) {
            trace.open(path.c_str());
            open = true;
        }
        if (open) trace.dump(now);
        if (open && now >= to) {
            trace.close();
            open = false;
            closed = true;
        }
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    if (open) trace.close();
    top->final();

    if (tracing && !closed) {
        std::fprintf(stderr, "power trace: the run ended before %s ns\n", to_text.c_str());
        return 3;
    }
    if (!context->gotFinish()) {
        std::fprintf(stderr, "power trace: the bench stopped with no event pending\n");
        return 4;
    }
    return 0;
}
