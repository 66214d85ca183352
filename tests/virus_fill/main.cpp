// ============================================================================
// main.cpp
// Bench driver that writes the run's activity as SAIF
// ============================================================================

#include <memory>

#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vifu_tb.h"

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vifu_tb> top{new Vifu_tb{context.get(), ""}};

    // The trace opens before time 0, so the file covers the whole run
    std::unique_ptr<VerilatedSaifC> saif;
    const std::string path = context->commandArgsPlusMatch("saif=");
    if (!path.empty()) {
        saif.reset(new VerilatedSaifC);
        top->trace(saif.get(), 99);
        saif->open(path.substr(6).c_str());
    }

    while (!context->gotFinish()) {
        top->eval();
        if (saif) saif->dump(context->time());
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    top->final();
    if (saif) saif->close();
    return context->gotFinish() ? 0 : 1;
}
