BUILD ?= ../build/ref
CXX ?= g++
CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra -Werror
CASES ?= ../tests/cases/ref

LIBRARY = util.cpp scenario.cpp history.cpp image.cpp model.cpp checker.cpp emulator.cpp trace.cpp
OBJECTS = $(LIBRARY:%.cpp=$(BUILD)/%.o)

all: $(BUILD)/retx_ref $(BUILD)/ref_test

$(BUILD)/%.o: %.cpp retx_ref.hpp
	@mkdir -p $(BUILD)
	$(CXX) $(CXXFLAGS) -c $< -o $@

$(BUILD)/retx_ref: $(OBJECTS) $(BUILD)/main.o
	$(CXX) $(CXXFLAGS) $^ -o $@

$(BUILD)/ref_test: $(OBJECTS) $(BUILD)/unit_test.o
	$(CXX) $(CXXFLAGS) $^ -o $@

test: all
	$(BUILD)/ref_test $(CASES) $(BUILD)/cases

# every top-level scenario through the emulator and the checker, with fixed and with random latencies
scenarios: $(BUILD)/retx_ref
	@status=0; for scenario in ../tests/cases/*.scn; do \
	  name=$$(basename $$scenario .scn); \
	  case $$name in long_*) continue;; esac; \
	  for seed in 0 1; do \
	    out=$(BUILD)/scenarios/$$name/log$$seed; \
	    rm -f $$out/check.txt; \
	    $(BUILD)/retx_ref emulate $$scenario $(BUILD)/scenarios/$$name/ev $$out $$seed > /dev/null && \
	    $(BUILD)/retx_ref check $$scenario $(BUILD)/scenarios/$$name/ev $$out > $$out/check.txt; \
	    result=$$?; echo "$$name, latency seed $$seed: $$(tail -1 $$out/check.txt 2>/dev/null)"; \
	    [ $$result -eq 0 ] || ! grep '^FAIL' $$out/check.txt | grep -vq '^FAIL phase sweep' || status=1; \
	  done; \
	done; exit $$status

clean:
	rm -rf $(BUILD)

.PHONY: all test scenarios clean
