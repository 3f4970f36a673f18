#include "hexio.h"
#include "isp_model.h"

#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#define IMEM_WORDS 1024
#define DMEM_BYTES 4096
#define RESULT_LATENCY 11
#define CYCLE_LIMIT 20000000ULL

/*
 * Cycle counts are estimates: one instruction a cycle, two bubbles after a
 * taken branch or jump, one after a load that the next instruction uses, and
 * RESULT_LATENCY from a step leaving EX to its result stage.
 */

enum { SLOT_FREE, SLOT_FILL, SLOT_FULL, SLOT_RESULT };

typedef struct {
    uint64_t done;
    uint64_t beat;
    uint32_t step;
    int slot;
    int agu;
} pending_push;

typedef struct {
    uint32_t base, stride, width, height, x, y;
} address_generator;

typedef struct {
    /* core */
    uint32_t x[32];
    uint32_t pc;
    uint32_t imem[IMEM_WORDS];
    uint8_t dmem[DMEM_BYTES];
    uint32_t loop_start[2], loop_end[2], loop_count[2];
    uint64_t cycle;
    int load_rd;
    int halted;

    /* pixel side */
    uint16_t coef[64];
    uint32_t table[ISP_LANES][8];
    uint32_t rowmap, ring, result;
    uint16_t k[4];
    uint16_t thresh;
    address_generator agu[4];
    uint32_t stat[4];
    uint16_t window[5][12];
    int64_t acc[ISP_LANES];
    pending_push queue[64];
    int queued;
    uint64_t last_done;
    int sof_pending;                             /* SOF seen on a step that did not push out */
    int kept;                                    /* the window holds a word for the next load */
    int pass;                                    /* added to the step entry */

    /* line buffers and the input writer */
    uint64_t slot[8][512];
    int state[8];
    uint64_t full_time[8];
    uint64_t free_time[8];
    int writer_index;
    int next_line;
    uint64_t writer_idle;

    /* streams */
    const uint64_t *in;
    int in_lines;
    int line_beats;
    uint64_t sensor_start;
    uint64_t sensor_gap;
    uint64_t *out;
    uint8_t *out_last, *out_user;
    uint64_t *out_time;
    int nout, out_capacity;

    int errors;
    uint64_t stalls;
} machine;

static void fault(machine *m, const char *what)
{
    fprintf(stderr, "iss: pc %03x cycle %llu: %s\n", m->pc,
            (unsigned long long)m->cycle, what);
    m->errors++;
}

/* LINE BUFFERS */

static int ring_first(const machine *m)
{
    return (int)(m->ring & 7);
}

static int ring_count(const machine *m)
{
    int count = (int)((m->ring >> 4) & 15);

    return count == 0 || count > 8 ? 8 : count;
}

static int in_ring(const machine *m, int slot)
{
    int offset = (slot - ring_first(m) + 8) % 8;

    return offset < ring_count(m);
}

/* the writer fills every free ring slot in order while input lines remain */
static void writer_run(machine *m)
{
    while (m->next_line < m->in_lines) {
        int slot = (ring_first(m) + m->writer_index) % 8;
        uint64_t start = m->writer_idle;
        uint64_t sensor = m->sensor_start
                        + (uint64_t)m->next_line * (uint64_t)m->line_beats * m->sensor_gap;

        if (m->state[slot] != SLOT_FREE)
            break;
        if (m->free_time[slot] > start)
            start = m->free_time[slot];
        if (sensor > start)
            start = sensor;
        memcpy(m->slot[slot], m->in + (size_t)m->next_line * (size_t)m->line_beats,
               (size_t)m->line_beats * sizeof(uint64_t));
        m->state[slot] = SLOT_FULL;
        m->full_time[slot] = start + (uint64_t)m->line_beats * m->sensor_gap;
        m->writer_idle = m->full_time[slot];
        m->writer_index = (m->writer_index + 1) % ring_count(m);
        m->next_line++;
    }
}

static uint32_t agu_address(const address_generator *a)
{
    return (a->base + a->y * a->stride + a->x) & 511;
}

static void agu_advance(address_generator *a)
{
    uint32_t width = a->width ? a->width : 512;
    uint32_t height = a->height ? a->height : 512;

    if (++a->x >= width) {
        a->x = 0;
        if (++a->y >= height)
            a->y = 0;
    }
}

/* RESULTS */

static void complete_one(machine *m, const pending_push *p)
{
    int dst = (int)((p->step >> 19) & 7);
    int eol = (int)((p->step >> 22) & 1);
    int sof = (int)((p->step >> 23) & 1);
    int sat = (int)((p->step >> 29) & 1);

    if (dst & 1) {
        if (m->nout == m->out_capacity) {
            fault(m, "more output beats than the case holds");
        } else {
            m->out[m->nout] = p->beat;
            m->out_last[m->nout] = (uint8_t)eol;
            m->out_user[m->nout] = (uint8_t)sof;
            m->out_time[m->nout] = p->done;
            m->nout++;
        }
    }
    if (dst & 2) {
        address_generator *a = &m->agu[p->agu];

        if (m->state[p->slot] == SLOT_FREE && !in_ring(m, p->slot))
            m->state[p->slot] = SLOT_RESULT;
        if (m->state[p->slot] != SLOT_RESULT)
            fault(m, "result write into a slot that is not free or result");
        m->slot[p->slot][agu_address(a)] = p->beat;
        agu_advance(a);
        if (eol) {
            m->state[p->slot] = SLOT_FULL;
            m->full_time[p->slot] = p->done;
        }
    }
    if (dst & 4) {
        for (int j = 0; j < 4; j++) {
            uint16_t v = (uint16_t)(p->beat >> (16 * j));

            m->stat[j] += sat ? (uint32_t)(int32_t)(int16_t)v : (uint32_t)v;
        }
    }
}

/* finish every push that has reached the result stage by the given cycle */
static void complete(machine *m, uint64_t now)
{
    int n = 0;

    while (n < m->queued && m->queue[n].done <= now)
        complete_one(m, &m->queue[n++]);
    memmove(m->queue, m->queue + n, (size_t)(m->queued - n) * sizeof m->queue[0]);
    m->queued -= n;
}

static void drain(machine *m)
{
    if (m->last_done > m->cycle)
        m->cycle = m->last_done;
    complete(m, m->cycle);
}

/* WINDOW LOAD */

enum { EDGE_NONE, EDGE_LEFT, EDGE_RIGHT, EDGE_END, EDGE_START };

/*
 * The window edge of a load, and the pass state after it. With WRAP, a load at
 * word 0 of its row ends a pass: it mirrors the right edge, keeps the word it
 * reads, ends the plane line and moves the step entry on by one.
 */
static int window_edge(machine *m, int mode, int wrap, int agu, int *pass_end)
{
    int edge = EDGE_NONE;

    *pass_end = wrap && mode == 1 && m->agu[agu].x == 0;
    if (mode == 1)
        edge = *pass_end ? EDGE_END : m->kept ? EDGE_START : EDGE_NONE;
    else if (mode == 2)
        edge = EDGE_LEFT;
    else if (mode == 3)
        edge = EDGE_RIGHT;

    m->kept = *pass_end;
    if (*pass_end)
        m->pass = (m->pass + 1) & 7;
    else if (mode == 2)
        m->pass = 0;
    return edge;
}

static void window_load(machine *m, int mode, int agu, int edge)
{
    uint64_t word[5] = { 0 };

    if (mode != 3) {
        uint32_t address = agu_address(&m->agu[agu]);

        for (int r = 0; r < 5; r++) {
            int slot = (int)((m->rowmap >> (3 * r)) & 7);

            if (m->state[slot] == SLOT_FREE && in_ring(m, slot))
                writer_run(m);
            if (m->state[slot] == SLOT_RESULT) {
                drain(m);
                if (m->state[slot] != SLOT_FULL)
                    fault(m, "window read of an incomplete result line");
            }
            if (m->state[slot] == SLOT_FREE) {
                fault(m, in_ring(m, slot)
                      ? "window waits for a line the writer cannot start (deadlock)"
                      : "window read of a free slot outside the ring");
                m->halted = 1;
                return;
            }
            if (m->full_time[slot] > m->cycle + 1) {
                m->stalls += m->full_time[slot] - (m->cycle + 1);
                m->cycle = m->full_time[slot] - 1;
            }
            word[r] = m->slot[slot][address];
        }
        agu_advance(&m->agu[agu]);
    }

    /* columns 0, 1, 10 and 11 are never tapped, so the end of a pass keeps its word there */
    for (int r = 0; r < 5; r++) {
        uint16_t *row = m->window[r];
        uint16_t old[12];

        memcpy(old, row, sizeof old);
        for (int c = 0; c < 8; c++)
            row[c] = old[c + 4];
        for (int j = 0; j < 4; j++)
            row[8 + j] = (uint16_t)(word[r] >> (16 * j));
        switch (edge) {
        case EDGE_LEFT:
            row[6] = row[10];
            row[7] = row[9];
            break;
        case EDGE_RIGHT:
            row[8] = old[10];
            row[9] = old[9];
            row[10] = old[8];
            row[11] = old[7];
            break;
        case EDGE_END:
            row[0] = (uint16_t)word[r];
            row[1] = (uint16_t)(word[r] >> 16);
            row[8] = old[10];
            row[9] = old[9];
            break;
        case EDGE_START:
            row[2] = old[10];
            row[3] = old[1];
            row[4] = old[0];
            row[5] = old[1];
            row[6] = old[10];
            row[7] = old[11];
            break;
        default:
            break;
        }
    }
}

/* PIXEL STEP */

static uint16_t tap(const machine *m, int number, int j, int b_side)
{
    if (number < 25)
        return m->window[number / 5][4 + j + number % 5 - 2];
    if (b_side && number <= 28)
        return m->k[number - 25];
    return 0;
}

static void pixel_step(machine *m, uint32_t insn)
{
    int step = (int)((insn >> 7) & 7);
    int ld = (int)((insn >> 10) & 3);
    int func = (int)((insn >> 12) & 7);
    int agu = (int)((insn >> 15) & 3);
    int accumulate = (int)((insn >> 17) & 1);
    int push = (int)((insn >> 18) & 1);
    int shift = (int)((insn >> 24) & 31);
    int sat = (int)((insn >> 29) & 1);
    uint64_t beat = 0;

    if (func > 2 || (insn >> 31)) {
        fault(m, "illegal pixel step");
        m->halted = 1;
        return;
    }
    /* the entry moves on after the step that ends a pass */
    step = (step + m->pass) & 7;
    if (ld) {
        int pass_end;
        int edge = window_edge(m, ld, (int)((insn >> 30) & 1), agu, &pass_end);

        if (pass_end)
            insn |= 1u << 22;
        window_load(m, ld, agu, edge);
    }
    if (m->halted)
        return;

    if (func == 0) {
        for (int l = 0; l < ISP_LANES; l++) {
            uint32_t e = m->table[l][step];
            int j = l & 3;
            uint16_t a = tap(m, (int)(e & 31), j, 0);
            uint16_t b = tap(m, (int)((e >> 5) & 31), j, 1);
            int32_t alu = isp_alu((int)((e >> 10) & 7), a, b);
            int32_t c = isp_coef(m->coef[(e >> 13) & 63], (int)((e >> 19) & 1));
            int64_t product = (int64_t)alu * c;

            m->acc[l] = isp_acc40(accumulate ? m->acc[l] + product : product);
        }
        if (push) {
            for (int j = 0; j < 4; j++) {
                int64_t sum = 0;

                for (int l = j; l < ISP_LANES; l += 4)
                    sum += m->acc[l];
                beat |= (uint64_t)isp_finish(sum, shift, sat) << (16 * j);
            }
        }
    } else if (push) {
        for (int j = 0; j < 4; j++) {
            uint16_t v[9];
            uint16_t value;
            int n = 0;

            if (func == 1) {
                for (int r = 1; r <= 3; r++)
                    for (int c = 3 + j; c <= 5 + j; c++)
                        v[n++] = m->window[r][c];
                value = isp_median9(v);
            } else {
                uint16_t centre = m->window[2][4 + j];
                uint16_t median;
                int diff;

                for (int r = 0; r <= 4; r += 2)
                    for (int c = 2 + j; c <= 6 + j; c += 2)
                        v[n++] = m->window[r][c];
                median = isp_median9(v);
                diff = centre > median ? centre - median : median - centre;
                value = diff > m->thresh ? median : centre;
            }
            beat |= (uint64_t)value << (16 * j);
        }
    }

    /* SOF on a step without an output push marks the next output beat */
    if (push && (insn >> 19) & 1) {
        if (m->sof_pending)
            insn |= 1u << 23;
        m->sof_pending = 0;
    } else if ((insn >> 23) & 1) {
        m->sof_pending = 1;
    }

    if (push) {
        pending_push *p;

        if (m->queued == 64)
            complete(m, m->queue[0].done);
        p = &m->queue[m->queued++];
        p->done = m->cycle + RESULT_LATENCY;
        p->beat = beat;
        p->step = insn;
        p->slot = (int)(m->result & 7);
        p->agu = (int)((m->result >> 4) & 3);
        m->last_done = p->done;
    }
}

/* CONFIGURATION REGISTERS */

static void config_write(machine *m, uint32_t address, uint32_t value)
{
    switch (address) {
    case 0x000: m->rowmap = value & 0x7FFF; break;
    case 0x001:
        m->ring = value & 0x77;
        m->writer_index = 0;
        writer_run(m);
        break;
    case 0x002: m->result = value & 0x37; break;
    case 0x003:
        for (int s = 0; s < 8; s++) {
            if (!(value & (1u << s)))
                continue;
            if (m->state[s] == SLOT_FULL && m->full_time[s] > m->cycle)
                fault(m, "free of a slot that the writer is filling");
            m->state[s] = SLOT_FREE;
            m->free_time[s] = m->cycle + 1;
        }
        writer_run(m);
        break;
    case 0x004: case 0x005: case 0x006: case 0x007:
        m->k[address - 4] = (uint16_t)value;
        break;
    case 0x008: m->thresh = (uint16_t)value; break;
    default:
        if (address >= 0x010 && address < 0x020) {
            address_generator *a = &m->agu[(address - 0x010) / 4];
            uint32_t field = (address - 0x010) % 4;

            if (field == 0) a->base = value & 511;
            if (field == 1) a->stride = value & 511;
            if (field == 2) a->width = value & 1023;
            if (field == 3) a->height = value & 1023;
            a->x = 0;
            a->y = 0;
        }
        break;
    }
    m->cycle++;                                  /* one cycle of core hold */
}

static uint32_t config_read(machine *m, uint32_t address)
{
    uint32_t value = 0;

    if (address >= 0x020 && address < 0x028) {
        value = m->stat[address & 3];
        if (address >= 0x024)
            m->stat[address & 3] = 0;
    } else if (address == 0x000) {
        value = m->rowmap;
    } else if (address == 0x030) {
        for (int s = 0; s < 8; s++)
            value |= (uint32_t)m->state[s] << (2 * s);
    }
    return value;
}

/* CORE */

static uint32_t load(machine *m, uint32_t address, int size, int is_signed)
{
    uint32_t offset = address & 0xFFF & ~(uint32_t)(size - 1);
    uint32_t value = 0;

    for (int i = 0; i < size; i++)
        value |= (uint32_t)m->dmem[offset + (uint32_t)i] << (8 * i);
    if (is_signed && size < 4 && (value >> (8 * size - 1)) & 1)
        value |= ~0u << (8 * size);
    return value;
}

static void store(machine *m, uint32_t address, int size, uint32_t value)
{
    uint32_t offset = address & 0xFFF & ~(uint32_t)(size - 1);

    for (int i = 0; i < size; i++)
        m->dmem[offset + (uint32_t)i] = (uint8_t)(value >> (8 * i));
}

static int32_t imm_i(uint32_t insn) { return (int32_t)insn >> 20; }
static int32_t imm_s(uint32_t insn)
{
    return ((int32_t)insn >> 25 << 5) | (int32_t)((insn >> 7) & 31);
}
static int32_t imm_b(uint32_t insn)
{
    return ((int32_t)insn >> 31 << 12) | (int32_t)(((insn >> 7) & 1) << 11)
         | (int32_t)(((insn >> 25) & 63) << 5) | (int32_t)(((insn >> 8) & 15) << 1);
}
static int32_t imm_j(uint32_t insn)
{
    return ((int32_t)insn >> 31 << 20) | (int32_t)(insn & 0xFF000)
         | (int32_t)(((insn >> 20) & 1) << 11) | (int32_t)(((insn >> 21) & 1023) << 1);
}

static int reads_register(uint32_t insn, int reg)
{
    uint32_t opcode = insn & 0x7F;
    int rs1 = (int)((insn >> 15) & 31);
    int rs2 = (int)((insn >> 20) & 31);

    if (reg == 0 || opcode == 0x37 || opcode == 0x17 || opcode == 0x6F || opcode == 0x0B)
        return 0;
    if (rs1 == reg)
        return 1;
    return (opcode == 0x33 || opcode == 0x23 || opcode == 0x63
            || (opcode == 0x2B && ((insn >> 12) & 7) == 4)) && rs2 == reg;
}

static void wait_pipeline(machine *m)
{
    drain(m);
}

static void execute(machine *m)
{
    uint32_t insn = m->imem[(m->pc >> 2) & (IMEM_WORDS - 1)];
    uint32_t opcode = insn & 0x7F;
    int rd = (int)((insn >> 7) & 31);
    int funct3 = (int)((insn >> 12) & 7);
    uint32_t a = m->x[(insn >> 15) & 31];
    uint32_t b = m->x[(insn >> 20) & 31];
    uint32_t next = m->pc + 4;
    uint32_t value = 0;
    int write = 0;
    int jumped = 0;
    int loaded = 0;

    if (m->load_rd && reads_register(insn, m->load_rd))
        m->cycle++;
    m->load_rd = 0;
    complete(m, m->cycle);

    switch (opcode) {
    case 0x37: value = insn & 0xFFFFF000u; write = 1; break;
    case 0x17: value = m->pc + (insn & 0xFFFFF000u); write = 1; break;
    case 0x6F:
        value = next; write = 1;
        next = m->pc + (uint32_t)imm_j(insn); jumped = 1;
        break;
    case 0x67:
        if (funct3) goto illegal;
        value = next; write = 1;
        next = (a + (uint32_t)imm_i(insn)) & ~1u; jumped = 1;
        break;
    case 0x63: {
        int taken;

        switch (funct3) {
        case 0: taken = a == b; break;
        case 1: taken = a != b; break;
        case 4: taken = (int32_t)a < (int32_t)b; break;
        case 5: taken = (int32_t)a >= (int32_t)b; break;
        case 6: taken = a < b; break;
        case 7: taken = a >= b; break;
        default: goto illegal;
        }
        if (taken) {
            next = m->pc + (uint32_t)imm_b(insn);
            jumped = 1;
        }
        break;
    }
    case 0x03: {
        uint32_t address = a + (uint32_t)imm_i(insn);

        switch (funct3) {
        case 0: value = load(m, address, 1, 1); break;
        case 1: value = load(m, address, 2, 1); break;
        case 2: value = load(m, address, 4, 0); break;
        case 4: value = load(m, address, 1, 0); break;
        case 5: value = load(m, address, 2, 0); break;
        default: goto illegal;
        }
        write = 1;
        loaded = 1;
        break;
    }
    case 0x23: {
        uint32_t address = a + (uint32_t)imm_s(insn);

        switch (funct3) {
        case 0: store(m, address, 1, b); break;
        case 1: store(m, address, 2, b); break;
        case 2: store(m, address, 4, b); break;
        default: goto illegal;
        }
        break;
    }
    case 0x13:
    case 0x33: {
        uint32_t operand = opcode == 0x13 ? (uint32_t)imm_i(insn) : b;
        int alt = (int)((insn >> 30) & 1);
        uint32_t amount = operand & 31;

        if (opcode == 0x33 && (insn >> 25) != 0 && (insn >> 25) != 0x20)
            goto illegal;
        switch (funct3) {
        case 0: value = (opcode == 0x33 && alt) ? a - operand : a + operand; break;
        case 1: value = a << amount; break;
        case 2: value = (int32_t)a < (int32_t)operand; break;
        case 3: value = a < operand; break;
        case 4: value = a ^ operand; break;
        case 5: value = alt ? (uint32_t)((int32_t)a >> amount) : a >> amount; break;
        case 6: value = a | operand; break;
        case 7: value = a & operand; break;
        }
        write = 1;
        break;
    }
    case 0x0F:
        break;
    case 0x73:
        if (insn == 0x00100073 || insn == 0x00000073) {
            wait_pipeline(m);
            m->halted = 1;
            break;
        }
        goto illegal;
    case 0x0B:
        pixel_step(m, insn);
        break;
    case 0x2B: {
        uint32_t imm = (insn >> 20) & 0xFFF;

        switch (funct3) {
        case 0: {
            int index = rd & 1;

            m->loop_start[index] = m->pc + 4;
            m->loop_end[index] = m->pc + 4 * imm;
            m->loop_count[index] = a ? a : 1;
            m->cycle += 2;
            break;
        }
        case 1: config_write(m, imm, a); break;
        case 2: value = config_read(m, imm); write = 1; break;
        case 3: wait_pipeline(m); break;
        case 4:
            wait_pipeline(m);
            for (int l = 0; l < ISP_LANES; l++)
                if (a & (1u << l))
                    m->table[l][(a >> 20) & 7] = b & 0xFFFFF;
            break;
        case 5: wait_pipeline(m); m->coef[imm & 63] = (uint16_t)a; break;
        case 6: break;
        default: goto illegal;
        }
        break;
    }
    default:
        goto illegal;
    }

    if (write && rd)
        m->x[rd] = value;
    if (loaded)
        m->load_rd = rd;
    if (jumped) {
        m->cycle += 2;
    } else {
        for (int i = 0; i < 2; i++) {
            if (m->loop_count[i] && m->pc == m->loop_end[i]) {
                if (m->loop_count[i] > 1) {
                    next = m->loop_start[i];
                    m->loop_count[i]--;
                } else {
                    m->loop_count[i] = 0;
                }
                break;
            }
        }
    }
    if (!m->halted)
        m->pc = next;
    m->cycle++;
    return;

illegal:
    fault(m, "illegal instruction");
    m->halted = 1;
}

/* CASE FILES */

static int read_case(const char *folder, const char *file, uint64_t *word, int capacity)
{
    char path[1024];
    int n;

    snprintf(path, sizeof path, "%s/%s", folder, file);
    n = hex_read(path, word, capacity);
    if (n < 0)
        fprintf(stderr, "iss: cannot read %s\n", path);
    return n;
}

int main(int argc, char **argv)
{
    static machine m;
    static uint64_t image[IMEM_WORDS + 1];
    static uint64_t words[8192];
    uint64_t *expected_out;
    uint64_t meta[8];
    int nimage, nexpected, nstat, beats_per_line;
    int failures = 0;
    int width, height, program;

    if (argc < 3 || argc > 5) {
        fprintf(stderr, "usage: iss FW.HEX CASE_FOLDER [SENSOR_START [CYCLES_A_BEAT]]\n");
        return 2;
    }
    m.sensor_start = argc > 3 ? strtoull(argv[3], NULL, 0) : 0;
    m.sensor_gap = argc > 4 ? strtoull(argv[4], NULL, 0) : 1;
    if (m.sensor_gap == 0)
        m.sensor_gap = 1;
    nimage = hex_read(argv[1], image, IMEM_WORDS + 1);
    if (nimage < 1 || nimage > IMEM_WORDS) {
        fprintf(stderr, "iss: bad firmware image %s\n", argv[1]);
        return 2;
    }
    for (int i = 0; i < nimage; i++)
        m.imem[i] = (uint32_t)image[i];

    if (read_case(argv[2], "meta.hex", meta, 8) != 5)
        return 2;
    width = (int)meta[0];
    height = (int)meta[1];
    program = (int)meta[4];
    beats_per_line = width / 4;

    if (read_case(argv[2], "param.hex", words, DMEM_BYTES / 4) < 0)
        return 2;
    for (int i = 0; i < DMEM_BYTES / 4; i++)
        store(&m, (uint32_t)(4 * i), 4, (uint32_t)words[i]);
    memset(words, 0, sizeof words);
    if (read_case(argv[2], "coef.hex", words, 64) != 64)
        return 2;
    for (int i = 0; i < 64; i++)
        m.coef[i] = (uint16_t)words[i];

    m.in = calloc((size_t)height * (size_t)beats_per_line + 1, sizeof(uint64_t));
    expected_out = calloc((size_t)meta[2] + 1, sizeof(uint64_t));
    m.out_capacity = (int)meta[2];
    m.out = calloc((size_t)meta[2] + 1, sizeof(uint64_t));
    m.out_last = calloc((size_t)meta[2] + 1, 1);
    m.out_user = calloc((size_t)meta[2] + 1, 1);
    m.out_time = calloc((size_t)meta[2] + 1, sizeof(uint64_t));
    if (!m.in || !expected_out || !m.out || !m.out_last || !m.out_user || !m.out_time)
        return 2;
    if (read_case(argv[2], "in.hex", (uint64_t *)m.in,
                  height * beats_per_line + 1) != height * beats_per_line)
        return 2;
    nexpected = read_case(argv[2], "out.hex", expected_out, (int)meta[2] + 1);
    if (nexpected != (int)meta[2])
        return 2;
    nstat = read_case(argv[2], "stat.hex", words, 1024);
    if (nstat != (int)meta[3])
        return 2;
    m.in_lines = height;
    m.line_beats = beats_per_line;

    while (!m.halted && m.cycle < CYCLE_LIMIT)
        execute(&m);
    if (!m.halted) {
        fprintf(stderr, "iss: no EBREAK within %llu cycles\n", CYCLE_LIMIT);
        failures++;
    }
    drain(&m);
    failures += m.errors;

    /* output beats and framing */
    if (m.nout != nexpected) {
        fprintf(stderr, "iss: %d output beats, expected %d\n", m.nout, nexpected);
        failures++;
    }
    for (int i = 0; i < m.nout && i < nexpected; i++) {
        int last = (i + 1) % beats_per_line == 0;
        int user = i == 0;

        if (m.out[i] != expected_out[i] || m.out_last[i] != last || m.out_user[i] != user) {
            if (failures < 20)
                fprintf(stderr, "iss: beat %d: %016llx last %d user %d, expected %016llx last %d user %d\n",
                        i, (unsigned long long)m.out[i], m.out_last[i], m.out_user[i],
                        (unsigned long long)expected_out[i], last, user);
            failures++;
        }
    }

    /* statistics words */
    for (int i = 0; i < nstat; i++) {
        uint32_t got = load(&m, 0x100u + 4u * (uint32_t)i, 4, 0);

        if (got != (uint32_t)words[i]) {
            fprintf(stderr, "iss: dmem 0x%03x: %08x, expected %08x\n",
                    0x100 + 4 * i, got, (unsigned)words[i]);
            failures++;
        }
    }

    /*
     * Rates of one full line (the second, where there are more than three),
     * in output pixels or cycles a quad, and of the slowest line of the
     * frame, the first included.
     */
    printf("%s: program %d, %d beats, %d statistics words, %llu cycles, %llu input stall cycles",
           argv[2], program, m.nout, nstat, (unsigned long long)m.cycle,
           (unsigned long long)m.stalls);
    if (m.nout >= 2 * beats_per_line && beats_per_line > 1) {
        int first = m.nout > 3 * beats_per_line ? beats_per_line : 0;
        uint64_t span = m.out_time[first + beats_per_line - 1] - m.out_time[first];
        uint64_t slowest = 0;

        printf(", line rate %.2f pixels a cycle, %.2f cycles a quad",
               (double)width / (double)(span + 1),
               (double)span / (double)(beats_per_line - 1));
        for (int line = 0; line + beats_per_line <= m.nout; line += beats_per_line) {
            span = m.out_time[line + beats_per_line - 1] - m.out_time[line];
            if (span > slowest)
                slowest = span;
        }
        printf(", slowest line %.2f cycles a quad",
               (double)slowest / (double)(beats_per_line - 1));
    }
    printf(", %s\n", failures ? "FAIL" : "PASS");
    return failures ? 1 : 0;
}
