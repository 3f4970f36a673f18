#include "hexio.h"
#include "isp_model.h"

#include <errno.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <sys/stat.h>

/* PARAMETER WORDS IN DMEM */
enum {
    PAR_PROGRAM = 0, PAR_WIDTH = 1, PAR_HEIGHT = 2, PAR_BLACK = 3,
    PAR_GAIN = 4, PAR_SHIFT = 7, PAR_THRESH = 8, PAR_WORDS = 64
};

enum {
    PROG_BILINEAR, PROG_MEDIAN, PROG_KERNEL, PROG_DPC, PROG_BLCWB,
    PROG_CHUE, PROG_STATS, PROG_SELFTEST
};

typedef struct {
    const char *name;
    int program;
    int width;
    int height;
    uint32_t seed;
} case_spec;

static const case_spec cases[] = {
    { "bilinear", PROG_BILINEAR, 64, 8, 11 },
    { "bilinear_w128", PROG_BILINEAR, 128, 12, 12 },
    { "median", PROG_MEDIAN, 64, 8, 21 },
    { "median_w128", PROG_MEDIAN, 128, 12, 22 },
    { "kernel", PROG_KERNEL, 64, 8, 31 },
    { "kernel_w128", PROG_KERNEL, 128, 12, 32 },
    { "dpc", PROG_DPC, 64, 12, 41 },
    { "blcwb", PROG_BLCWB, 64, 8, 51 },
    { "chue", PROG_CHUE, 64, 8, 61 },
    { "stats", PROG_STATS, 64, 12, 71 },
    { "selftest", PROG_SELFTEST, 0, 0, 81 },
    { "bilinear_w2048", PROG_BILINEAR, 2048, 6, 13 },
    { "chue_w2048", PROG_CHUE, 2048, 6, 62 },
    { "median_w2048", PROG_MEDIAN, 2048, 6, 23 },
    { "stats_w16", PROG_STATS, 16, 4, 72 },
};

static uint32_t random_state;

static uint32_t next_random(void)
{
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
}

static const char *note = HEXIO_NOTE;

/* INPUT SCENES */

/* smooth colour scene with noise, 12-bit */
static void scene(isp_image *raw)
{
    static const int level[3] = { 1400, 2200, 900 };

    /* The ramp restarts every 128 columns, so full-width lines do not sit at
       full scale; narrower scenes are unchanged by it. */
    for (int y = 0; y < raw->height; y++) {
        for (int x = 0; x < raw->width; x++) {
            int colour = (y & 1) ? ((x & 1) ? 2 : 1) : ((x & 1) ? 1 : 0);
            int value = level[colour] + 18 * (x % 128) - 60 * y
                      + (int)(next_random() % 201) - 100;

            if ((x / 8 + y / 4) % 3 == 0)
                value += 900;
            if (value < 0)
                value = 0;
            if (value > 4095)
                value = 4095;
            raw->pixel[y * raw->width + x] = (uint16_t)value;
        }
    }
}

static void plant(isp_image *raw, int x, int y, uint16_t value)
{
    raw->pixel[y * raw->width + x] = value;
}

/* impulses for the median and hot or dead pixels for defect correction */
static void impulses(isp_image *raw, int count)
{
    for (int i = 0; i < count; i++) {
        int x = (int)(next_random() % (uint32_t)raw->width);
        int y = (int)(next_random() % (uint32_t)raw->height);

        plant(raw, x, y, (next_random() & 1) ? 4095 : 0);
    }
}

/* FILE OUTPUT */

static int make_folder(const char *path)
{
    if (mkdir(path, 0755) && errno != EEXIST) {
        perror(path);
        return -1;
    }
    return 0;
}

static int write_words(const char *folder, const char *file, const uint64_t *word,
                       int count, int digits)
{
    char path[1024];

    snprintf(path, sizeof path, "%s/%s", folder, file);
    if (hex_write(path, word, count, digits, note)) {
        perror(path);
        return -1;
    }
    return 0;
}

/* beats of one image line: pixel 0 in bits 15:0 */
static int line_beats(const isp_image *image, int y, uint64_t *beat)
{
    int n = 0;

    for (int x = 0; x < image->width; x += 4) {
        uint64_t word = 0;

        for (int j = 0; j < 4; j++)
            word |= (uint64_t)image->pixel[y * image->width + x + j] << (16 * j);
        beat[n++] = word;
    }
    return n;
}

/* SELF-TEST EXPECTATION, FROM THE PROGRAM'S OWN ARITHMETIC */
static int selftest_words(uint64_t *word)
{
    uint32_t v[32];
    int n = 0;
    uint32_t a0 = ((5u + 5u) << 3) ^ 0x55u;
    uint32_t a1 = a0 - 7u;
    uint32_t a2 = a1 - a0;
    uint32_t sum = 0;

    v[n++] = 0x12345679u;
    v[n++] = 0x5Au;
    v[n++] = a2 + a1;
    v[n++] = 0x02u | 0x08u | 0x10u | 0x40u;
    v[n++] = 21u;
    v[n++] = 7u;
    v[n++] = 0x7F6611BBu;
    v[n++] = 0xFFFFFFBBu;
    v[n++] = 0xBBu;
    v[n++] = 0x11BBu;
    v[n++] = 0x7Fu;
    v[n++] = 0xFFFF8001u;
    v[n++] = 0x8001u;
    v[n++] = 0x80u;
    v[n++] = 0x7F668001u;
    v[n++] = 5u;
    v[n++] = 3u;
    v[n++] = 1u;
    v[n++] = (3u << 8) | 12u;
    v[n++] = (1u << 8) | 1u;
    v[n++] = 30u;
    for (int i = 0; i < n; i++)
        sum += v[i];
    v[n++] = sum;
    for (int i = 0; i < n; i++)
        word[i] = v[i];
    return n;
}

/* ONE CASE */

static int generate(const char *root, const case_spec *spec)
{
    char folder[512];
    uint64_t param[PAR_WORDS] = { 0 };
    uint64_t coef[64] = { 0 };
    uint64_t stat[64];
    uint64_t meta[5];
    uint64_t *in = NULL;
    uint64_t *out = NULL;
    isp_image raw = { 0, 0, NULL };
    isp_image plane[3] = { { 0, 0, NULL }, { 0, 0, NULL }, { 0, 0, NULL } };
    int planes = 1;
    int nin = 0;
    int nout = 0;
    int nstat = 0;
    int w = spec->width;
    int h = spec->height;
    int status = -1;

    random_state = spec->seed * 2654435761u + 1u;
    snprintf(folder, sizeof folder, "%s/%s", root, spec->name);
    if (make_folder(folder))
        return -1;

    param[PAR_PROGRAM] = (uint64_t)spec->program;
    param[PAR_WIDTH] = (uint64_t)w;
    param[PAR_HEIGHT] = (uint64_t)h;

    if (spec->program != PROG_SELFTEST) {
        if (isp_image_alloc(&raw, w, h))
            goto done;
        for (int p = 0; p < 3; p++)
            if (isp_image_alloc(&plane[p], w, h))
                goto done;
        scene(&raw);
    }

    switch (spec->program) {
    case PROG_BILINEAR:
        isp_bilinear(&raw, plane);
        planes = 3;
        break;

    case PROG_MEDIAN:
        impulses(&raw, w * h / 12);
        isp_median3(&raw, &plane[0]);
        break;

    case PROG_KERNEL: {
        static const int16_t sharpen[9] = { -1, -2, -1, -2, 28, -2, -1, -2, -1 };
        static const int16_t extreme[9] = { 32767, -32768, 1, -1, 32767, -32768,
                                            1000, -1000, 7 };
        uint16_t c[9];
        int wide = w > 64;
        int shift = wide ? 15 : 4;

        /* the wide case runs full 16-bit pixels into both saturation limits */
        if (wide) {
            for (int i = 0; i < w * h; i++) {
                uint32_t r = next_random();

                raw.pixel[i] = (r & 3) == 0 ? 65535 : (r & 3) == 1 ? 0 : (uint16_t)(r >> 16);
            }
        }
        for (int i = 0; i < 9; i++) {
            c[i] = (uint16_t)(wide ? extreme[i] : sharpen[i]);
            coef[i] = c[i];
        }
        param[PAR_SHIFT] = (uint64_t)shift;
        isp_kernel3(&raw, c, shift, &plane[0]);
        break;
    }

    case PROG_DPC: {
        static const int spot[][3] = {
            { 10, 3, 4095 }, { 0, 0, 4095 }, { 63, 7, 0 }, { 33, 4, 4095 },
            { 20, 1, 0 }, { 41, 6, 3000 }, { 1, 5, 4095 }, { 62, 2, 0 },
            { 30, 11, 4095 }, { 63, 10, 0 },
        };
        uint16_t thresh = 200;

        for (size_t i = 0; i < sizeof spot / sizeof spot[0]; i++)
            plant(&raw, spot[i][0], spot[i][1], (uint16_t)spot[i][2]);
        param[PAR_THRESH] = thresh;
        isp_dpc(&raw, thresh, &plane[0]);
        break;
    }

    case PROG_BLCWB: {
        /* gains R 10.0, G 1.0, B just below 16.0 */
        uint16_t gain[3] = { 0xA000, 0x1000, 0xFFFF };
        uint16_t black = 64;
        uint32_t sum[3];
        uint16_t next[3];

        for (int x = 0; x < w; x += 2) {
            plant(&raw, x, 0, 4000);
            plant(&raw, x + 1, 2, (x & 2) ? 1000 : 2000);
        }
        plant(&raw, 4, 4, 30);
        plant(&raw, 7, 5, 4095);
        plant(&raw, 9, 5, 10);
        plant(&raw, 5, 4, 64);
        param[PAR_BLACK] = black;
        for (int c = 0; c < 3; c++)
            param[PAR_GAIN + c] = gain[c];
        isp_blcwb(&raw, black, gain, &plane[0], sum);
        isp_grayworld(sum, gain, next);
        for (int c = 0; c < 3; c++) {
            stat[c] = sum[c];
            stat[3 + c] = next[c];
        }
        nstat = 6;
        break;
    }

    case PROG_CHUE:
        isp_chue(&raw, plane);
        planes = 3;
        break;

    case PROG_STATS: {
        uint32_t zone[16];
        uint32_t focus;

        isp_stats(&raw, zone, &focus);
        for (int i = 0; i < 16; i++)
            stat[i] = zone[i];
        stat[16] = focus;
        nstat = 17;
        for (int i = 0; i < w * h; i++)
            plane[0].pixel[i] = raw.pixel[i];
        break;
    }

    case PROG_SELFTEST:
        nstat = selftest_words(stat);
        planes = 0;
        break;
    }

    if (w > 0) {
        in = calloc((size_t)(h * w / 4), sizeof *in);
        out = calloc((size_t)(planes * h * w / 4 + 1), sizeof *out);
        if (!in || !out)
            goto done;
        for (int y = 0; y < h; y++) {
            nin += line_beats(&raw, y, in + nin);
            for (int p = 0; p < planes; p++)
                nout += line_beats(&plane[p], y, out + nout);
        }
    }

    meta[0] = (uint64_t)w;
    meta[1] = (uint64_t)h;
    meta[2] = (uint64_t)nout;
    meta[3] = (uint64_t)nstat;
    meta[4] = (uint64_t)spec->program;

    if (write_words(folder, "meta.hex", meta, 5, 8)
        || write_words(folder, "param.hex", param, PAR_WORDS, 8)
        || write_words(folder, "coef.hex", coef, 64, 4)
        || write_words(folder, "in.hex", in, nin, 16)
        || write_words(folder, "out.hex", out, nout, 16)
        || write_words(folder, "stat.hex", stat, nstat, 8))
        goto done;
    status = 0;

done:
    free(in);
    free(out);
    isp_image_free(&raw);
    for (int p = 0; p < 3; p++)
        isp_image_free(&plane[p]);
    if (status)
        fprintf(stderr, "gencases: %s failed\n", spec->name);
    return status;
}

int main(int argc, char **argv)
{
    if (argc != 2) {
        fprintf(stderr, "usage: gencases CASES_FOLDER\n");
        return 2;
    }
    for (size_t i = 0; i < sizeof cases / sizeof cases[0]; i++) {
        if (generate(argv[1], &cases[i]))
            return 1;
        printf("%s\n", cases[i].name);
    }
    return 0;
}
