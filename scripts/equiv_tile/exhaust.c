// ============================================================================
// exhaust.c  Exhaustive simulation of two combinational AIGERs
// ============================================================================

// Usage: exhaust GOLD.aig GATE.aig [threads]
// Both files must have the same inputs and outputs in the same order. Every
// value of the inputs that reach an output is applied, at most 2^40.

#include <pthread.h>
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

typedef uint64_t word __attribute__((vector_size(32)));

#define LANES      4
#define WORD_BITS  (64 * LANES)
#define LOW_INPUTS 8
#define MAX_INPUTS 40

typedef struct {
    unsigned  inputs, outputs, gates;
    unsigned *output_literals;
    unsigned *fanin0, *fanin1;
    unsigned  cone_size;
    unsigned *cone;
} circuit;

static circuit  sides[2];
static unsigned support[MAX_INPUTS];
static unsigned support_size;
static unsigned threads = 4;

static volatile int found;
static uint64_t     counterexample;
static unsigned     failing_output;
static pthread_mutex_t lock = PTHREAD_MUTEX_INITIALIZER;

// ============================================================================
// Reading
// ============================================================================

static unsigned decode(FILE *file) {
    unsigned value = 0, shift = 0;
    int byte;
    do {
        byte = fgetc(file);
        if (byte == EOF) {
            fprintf(stderr, "exhaust: truncated AIGER\n");
            exit(2);
        }
        value |= (unsigned)(byte & 0x7F) << shift;
        shift += 7;
    } while (byte & 0x80);
    return value;
}

// Header and output lines are text, read up to their newline only, because
// scanf would also skip binary bytes that look like white space
static int read_line(FILE *file, char *line, size_t size) {
    size_t length = 0;
    int character;
    while ((character = fgetc(file)) != EOF && character != '\n') {
        if (length + 1 < size) {
            line[length++] = (char)character;
        }
    }
    line[length] = 0;
    return character == '\n';
}

static void read_aiger(const char *path, circuit *side) {
    FILE *file = fopen(path, "rb");
    char line[256];
    unsigned maximum, latches;
    if (!file || !read_line(file, line, sizeof line) ||
        sscanf(line, "aig %u %u %u %u %u", &maximum, &side->inputs, &latches,
               &side->outputs, &side->gates) != 5 || latches != 0) {
        fprintf(stderr, "exhaust: %s is no combinational binary AIGER\n", path);
        exit(2);
    }
    side->output_literals = calloc(side->outputs, sizeof(unsigned));
    for (unsigned index = 0; index < side->outputs; index++) {
        if (!read_line(file, line, sizeof line) ||
            sscanf(line, "%u", &side->output_literals[index]) != 1) {
            fprintf(stderr, "exhaust: %s has a bad output line\n", path);
            exit(2);
        }
    }
    side->fanin0 = calloc(side->gates, sizeof(unsigned));
    side->fanin1 = calloc(side->gates, sizeof(unsigned));
    for (unsigned index = 0; index < side->gates; index++) {
        unsigned lhs = 2 * (side->inputs + index + 1);
        side->fanin0[index] = lhs - decode(file);
        side->fanin1[index] = side->fanin0[index] - decode(file);
    }
    fclose(file);
}

// Gates and inputs that some output depends on
static void mark_cone(circuit *side, char *input_used) {
    unsigned variables = side->inputs + side->gates + 1;
    char *used = calloc(variables, 1);
    for (unsigned index = 0; index < side->outputs; index++) {
        used[side->output_literals[index] / 2] = 1;
    }
    for (unsigned index = side->gates; index-- > 0;) {
        if (used[side->inputs + index + 1]) {
            used[side->fanin0[index] / 2] = 1;
            used[side->fanin1[index] / 2] = 1;
        }
    }
    side->cone = calloc(side->gates, sizeof(unsigned));
    for (unsigned index = 0; index < side->gates; index++) {
        if (used[side->inputs + index + 1]) {
            side->cone[side->cone_size++] = index;
        }
    }
    for (unsigned index = 0; index < side->inputs; index++) {
        input_used[index] |= used[index + 1];
    }
    free(used);
}

// ============================================================================
// Simulation
// ============================================================================

static inline word value_of(const word *values, unsigned literal) {
    word value = values[literal / 2];
    return (literal & 1) ? ~value : value;
}

static void simulate(const circuit *side, word *values) {
    for (unsigned position = 0; position < side->cone_size; position++) {
        unsigned index = side->cone[position];
        values[side->inputs + index + 1] =
            value_of(values, side->fanin0[index]) & value_of(values, side->fanin1[index]);
    }
}

static void *sweep(void *argument) {
    unsigned thread = (unsigned)(uintptr_t)argument;
    unsigned low = support_size < LOW_INPUTS ? support_size : LOW_INPUTS;
    uint64_t rounds = 1ull << (support_size - low);
    word *values[2];

    for (int side = 0; side < 2; side++) {
        values[side] = aligned_alloc(32, sizeof(word) * (sides[side].inputs + sides[side].gates + 1));
        memset(values[side], 0, sizeof(word) * (sides[side].inputs + sides[side].gates + 1));
    }

    // Patterns of the low inputs across the lanes of one word
    word patterns[LOW_INPUTS];
    for (unsigned input = 0; input < low; input++) {
        for (unsigned lane = 0; lane < LANES; lane++) {
            uint64_t bits = 0;
            for (unsigned bit = 0; bit < 64; bit++) {
                if (((lane * 64 + bit) >> input) & 1) {
                    bits |= 1ull << bit;
                }
            }
            patterns[input][lane] = bits;
        }
    }

    for (uint64_t round = thread; round < rounds && !found; round += threads) {
        for (int side = 0; side < 2; side++) {
            for (unsigned input = 0; input < support_size; input++) {
                word value;
                if (input < low) {
                    value = patterns[input];
                } else {
                    uint64_t bit = (round >> (input - low)) & 1;
                    value = (word){0, 0, 0, 0} - (word){bit, bit, bit, bit};
                }
                values[side][support[input] + 1] = value;
            }
            simulate(&sides[side], values[side]);
        }

        for (unsigned output = 0; output < sides[0].outputs; output++) {
            word difference = value_of(values[0], sides[0].output_literals[output]) ^
                               value_of(values[1], sides[1].output_literals[output]);
            for (unsigned lane = 0; lane < LANES; lane++) {
                if (difference[lane]) {
                    pthread_mutex_lock(&lock);
                    if (!found) {
                        found = 1;
                        failing_output = output;
                        counterexample = (round << low) | (lane * 64 + __builtin_ctzll(difference[lane]));
                    }
                    pthread_mutex_unlock(&lock);
                    break;
                }
            }
        }
    }

    free(values[0]);
    free(values[1]);
    return NULL;
}

// ============================================================================
// Main
// ============================================================================

int main(int argc, char **argv) {
    if (argc < 3) {
        fprintf(stderr, "usage: exhaust GOLD.aig GATE.aig [threads]\n");
        return 2;
    }
    if (argc > 3) {
        threads = (unsigned)atoi(argv[3]);
    }
    read_aiger(argv[1], &sides[0]);
    read_aiger(argv[2], &sides[1]);
    if (sides[0].inputs != sides[1].inputs || sides[0].outputs != sides[1].outputs) {
        fprintf(stderr, "exhaust: the circuits differ in inputs or outputs\n");
        return 2;
    }

    char *input_used = calloc(sides[0].inputs, 1);
    mark_cone(&sides[0], input_used);
    mark_cone(&sides[1], input_used);
    for (unsigned index = 0; index < sides[0].inputs; index++) {
        if (input_used[index]) {
            if (support_size == MAX_INPUTS) {
                fprintf(stderr, "exhaust: more than %d inputs in the cones\n", MAX_INPUTS);
                return 2;
            }
            support[support_size++] = index;
        }
    }

    pthread_t workers[64];
    threads = threads < 1 ? 1 : threads > 64 ? 64 : threads;
    for (unsigned thread = 0; thread < threads; thread++) {
        pthread_create(&workers[thread], NULL, sweep, (void *)(uintptr_t)thread);
    }
    for (unsigned thread = 0; thread < threads; thread++) {
        pthread_join(workers[thread], NULL);
    }

    if (found) {
        printf("exhaust: output %u differs for inputs", failing_output);
        for (unsigned input = 0; input < support_size; input++) {
            printf(" %u=%u", support[input], (unsigned)((counterexample >> input) & 1));
        }
        printf("\n");
        return 1;
    }
    printf("exhaust: %u outputs equal for all 2^%u values of %u inputs\n",
           sides[0].outputs, support_size, support_size);
    return 0;
}
