// Testbench driver with SAIF records of the whole run or of its power windows

#include <memory>
#include <string>
#include <vector>

#include "Vclover_pva_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"
#include "verilated_syms.h"

// Part names by the bench's power_part code
static const char* const PART_NAMES[] = {"", "active", "blanking"};
static const int PART_COUNT = 3;

static std::string plusarg(VerilatedContext& context, const std::string& name) {
    const std::string match{context.commandArgsPlusMatch(name.c_str())};
    return match.size() > name.size() + 1 ? match.substr(name.size() + 1) : "";
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);

    const std::string whole = plusarg(*context, "saif=");
    const std::string stem = plusarg(*context, "saif_windows=");
    if (whole.empty() == stem.empty()) {
        VL_PRINTF("saif_main: give either +saif=FILE for the whole run or +saif_windows=STEM for its power windows\n");
        return 2;
    }

    const std::unique_ptr<Vclover_pva_tb> top{new Vclover_pva_tb{context.get(), "clover_pva_tb"}};

    // Read the bench's window mark through the scope table, which does not depend on how Verilator inlines the bench
    const int32_t* mark = nullptr;
    if (!stem.empty()) {
        const std::string name = std::string{top->name()} + ".clover_pva_tb";
        const VerilatedScope* const scope = context->scopeFind(name.c_str());
        const VerilatedVar* const variable = scope ? scope->varFind("power_part") : nullptr;
        if (!variable) {
            VL_PRINTF("saif_main: the bench has no public power_part\n");
            return 2;
        }
        mark = static_cast<const int32_t*>(variable->datap());
    }
    std::vector<std::unique_ptr<VerilatedSaifC>> records;
    VerilatedSaifC* record = nullptr;
    if (!whole.empty()) {
        records.emplace_back(new VerilatedSaifC);
        record = records.back().get();
        top->trace(record, 99);
        record->open(whole.c_str());
    }

    // A window's record counts time from the window's start. Each record's first dump also counts a rise on every
    // bit that starts high, so a record of that single instant goes beside it, and the power check subtracts it.
    int part = 0;
    int windows[PART_COUNT] = {0, 0, 0};
    uint64_t start = 0;
    std::string path;

    // Run until the bench stops its clocks and nothing is left to happen
    while (!context->gotFinish()) {
        top->eval();
        const uint64_t now = context->time();

        if (!stem.empty()) {
            const int marked = *mark;
            if (marked < 0 || marked >= PART_COUNT) {
                VL_PRINTF("saif_main: unknown power window %d at %llu ps\n", marked, (unsigned long long)now);
                return 3;
            }

            // Close the window that ends here
            if (record && marked != part) {
                record->dump(now - start);
                record->close();
                record = nullptr;
                VL_PRINTF("saif_main: %s window %d from %llu to %llu ps, record %s\n", PART_NAMES[part],
                          windows[part], (unsigned long long)start, (unsigned long long)now, path.c_str());
            }

            // Open the window that starts here, with its first instant beside it
            if (marked != 0 && marked != part) {
                windows[marked]++;
                path = stem + "." + PART_NAMES[marked] + std::to_string(windows[marked]) + ".saif";
                const std::string first = stem + "." + PART_NAMES[marked] + std::to_string(windows[marked]) +
                                          ".start.saif";
                records.emplace_back(new VerilatedSaifC);
                top->trace(records.back().get(), 99);
                records.back()->open(first.c_str());
                records.back()->dump(uint64_t{0});
                records.back()->close();

                records.emplace_back(new VerilatedSaifC);
                record = records.back().get();
                top->trace(record, 99);
                record->open(path.c_str());
                start = now;
            }
            part = marked;
        }

        if (record) record->dump(now - start);
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }

    top->final();
    if (!stem.empty() && record) {
        VL_PRINTF("saif_main: the %s window was still open when the run ended\n", PART_NAMES[part]);
        return 3;
    }
    if (record) record->close();
    return 0;
}
