// Runs the unmodified bench and records switching activity in one window

#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vrgf_top_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static std::string plusarg(VerilatedContext& context, const std::string& name) {
    const std::string prefix = "+" + name + "=";
    const std::string match = context.commandArgsPlusMatch(name.c_str());
    if (match.rfind(prefix, 0) != 0) {
        std::fprintf(stderr, "missing plusarg %s\n", prefix.c_str());
        std::exit(2);
    }
    return match.substr(prefix.size());
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto bench = std::make_unique<Vrgf_top_tb>(context.get());

    // Window in the bench's time precision (1 ps)
    const uint64_t from = std::llround(std::stod(plusarg(*context, "window_from_ns")) * 1000.0);
    const uint64_t to = std::llround(std::stod(plusarg(*context, "window_to_ns")) * 1000.0);
    const std::string file = plusarg(*context, "saif");

    // Times are written relative to the window's start, so that the
    // SAIF duration is the window's length and not the time since zero.
    VerilatedSaifC saif;
    uint64_t start = 0;
    bool recording = false;
    bool recorded = false;

    while (!context->gotFinish()) {
        const uint64_t now = context->time();
        if (recording && now >= to) {
            saif.dump(to - start);
            saif.close();
            recording = false;
            recorded = true;
        }

        bench->eval();

        if (!recording && !recorded && now >= from) {
            bench->trace(&saif, 99);
            saif.open(file.c_str());
            start = now;
            recording = true;
        }
        if (recording) {
            saif.dump(now - start);
        }

        if (!bench->eventsPending()) {
            break;
        }
        context->time(bench->nextTimeSlot());
    }

    bench->final();
    if (!recorded) {
        std::fprintf(stderr, "the bench ended at %.1f ns, before the window closed\n", context->time() / 1000.0);
        return 3;
    }
    std::printf("SAIF window %.1f to %.1f ns\n", start / 1000.0, to / 1000.0);
    return 0;
}
