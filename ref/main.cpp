#include "retx_ref.hpp"

#include <cstdio>
#include <string>

using namespace retx;

namespace {

int usage() {
  std::fputs("usage: retx_ref gen SCENARIO EVENT_DIR\n"
             "       retx_ref check SCENARIO EVENT_DIR LOG_DIR\n"
             "       retx_ref emulate SCENARIO EVENT_DIR LOG_DIR [JITTER_SEED]\n",
             stderr);
  return 2;
}

}  // namespace

int main(int argc, char **argv) {
  if (argc < 4) return usage();
  std::string command = argv[1], error;
  if (command == "gen" && argc == 4) {
    Scenario scenario;
    if (!load_scenario(argv[2], scenario, error) || !write_events(scenario, argv[3], error)) {
      std::fprintf(stderr, "retx_ref: %s\n", error.c_str());
      return 1;
    }
    std::printf("%s: ready at %s, end at %s\n", scenario.name.c_str(), format_time(scenario.ready).c_str(),
                format_time(scenario.end).c_str());
    return 0;
  }
  if (command == "check" && argc == 5) {
    std::string summary;
    return run_checker(argv[2], argv[3], argv[4], summary, false) ? 1 : 0;
  }
  if (command == "emulate" && (argc == 5 || argc == 6)) {
    Scenario scenario;
    Logs logs;
    u64 jitter = 0;
    if (argc == 6 && !parse_u64(argv[5], jitter)) return usage();
    if (!load_scenario(argv[2], scenario, error) || !write_events(scenario, argv[3], error) ||
        !emulate(scenario, logs, error, jitter)) {
      std::fprintf(stderr, "retx_ref: %s\n", error.c_str());
      return 1;
    }
    if (!make_directories(argv[4]) || !write_logs(argv[4], logs, error)) {
      std::fprintf(stderr, "retx_ref: %s\n", error.c_str());
      return 1;
    }
    return 0;
  }
  return usage();
}
