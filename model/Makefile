# ============================================================================
# Makefile : build and self-test of petmodel
# ============================================================================
BUILD_DIR ?= ../build/model
CXX       ?= g++
CXXFLAGS  := -std=c++17 -O2 -Wall -Wextra -ffp-contract=off

SOURCES := $(wildcard src/*.cpp)
HEADERS := $(wildcard src/*.h)
OBJECTS := $(SOURCES:src/%.cpp=$(BUILD_DIR)/%.o)

.PHONY: all test clean

all: $(BUILD_DIR)/petmodel $(BUILD_DIR)/link_tables $(BUILD_DIR)/cut_stream $(BUILD_DIR)/reset_break \
     $(BUILD_DIR)/layer_sweep $(BUILD_DIR)/edge_study

$(BUILD_DIR)/petmodel: $(OBJECTS)
	$(CXX) $(CXXFLAGS) -o $@ $(OBJECTS)

$(BUILD_DIR)/link_tables: test/link_tables.cpp $(BUILD_DIR)/link.o $(HEADERS)
	$(CXX) $(CXXFLAGS) -o $@ test/link_tables.cpp $(BUILD_DIR)/link.o

$(BUILD_DIR)/cut_stream: test/cut_stream.cpp $(BUILD_DIR)/link.o $(BUILD_DIR)/files.o $(BUILD_DIR)/numeric.o $(HEADERS)
	$(CXX) $(CXXFLAGS) -o $@ test/cut_stream.cpp $(BUILD_DIR)/link.o $(BUILD_DIR)/files.o $(BUILD_DIR)/numeric.o

$(BUILD_DIR)/reset_break: test/reset_break.cpp $(BUILD_DIR)/link.o $(HEADERS)
	$(CXX) $(CXXFLAGS) -o $@ test/reset_break.cpp $(BUILD_DIR)/link.o

$(BUILD_DIR)/layer_sweep: test/layer_sweep.cpp $(BUILD_DIR)/core.o $(BUILD_DIR)/files.o $(BUILD_DIR)/numeric.o $(HEADERS)
	$(CXX) $(CXXFLAGS) -o $@ test/layer_sweep.cpp $(BUILD_DIR)/core.o $(BUILD_DIR)/files.o $(BUILD_DIR)/numeric.o

$(BUILD_DIR)/edge_study: test/edge_study.cpp $(BUILD_DIR)/core.o $(BUILD_DIR)/files.o $(BUILD_DIR)/numeric.o $(HEADERS)
	$(CXX) $(CXXFLAGS) -o $@ test/edge_study.cpp $(BUILD_DIR)/core.o $(BUILD_DIR)/files.o $(BUILD_DIR)/numeric.o

$(BUILD_DIR)/%.o: src/%.cpp $(HEADERS) | $(BUILD_DIR)
	$(CXX) $(CXXFLAGS) -c -o $@ $<

$(BUILD_DIR):
	mkdir -p $@

test: all
	BUILD_DIR=$(abspath $(BUILD_DIR)) ./selftest.sh

clean:
	rm -f $(OBJECTS) $(BUILD_DIR)/petmodel $(BUILD_DIR)/link_tables $(BUILD_DIR)/cut_stream $(BUILD_DIR)/reset_break $(BUILD_DIR)/layer_sweep \
	      $(BUILD_DIR)/edge_study
