#ifndef ISP_MODEL_H
#define ISP_MODEL_H

#include <stdint.h>

/* LANES, PIXEL J OF THE QUAD ON LANES J + 4K */
#ifndef ISP_LANES
#define ISP_LANES 12
#endif
#if ISP_LANES < 12 || ISP_LANES % 4
#error "the step tables of the firmware need lane groups 0 to 2"
#endif

/* LANE ARITHMETIC */
enum {
    ISP_OP_ADD, ISP_OP_SUB, ISP_OP_MIN, ISP_OP_MAX,
    ISP_OP_ABSDIFF, ISP_OP_PASSA, ISP_OP_PASSB, ISP_OP_ZERO
};

int32_t isp_alu(int op, uint16_t a, uint16_t b);
int32_t isp_coef(uint16_t value, int csgn);
int64_t isp_acc40(int64_t value);
uint16_t isp_finish(int64_t sum, int shift, int sat);
uint16_t isp_median9(const uint16_t v[9]);

/* IMAGES */
typedef struct {
    int width;
    int height;
    uint16_t *pixel;
} isp_image;

int isp_image_alloc(isp_image *image, int width, int height);
void isp_image_free(isp_image *image);
int isp_mirror(int index, int size);
uint16_t isp_at(const isp_image *image, int x, int y);

/* IMAGE FUNCTIONS, BAYER RGGB */
enum { ISP_R, ISP_G, ISP_B };

void isp_bilinear(const isp_image *raw, isp_image plane[3]);
void isp_median3(const isp_image *raw, isp_image *out);
void isp_kernel3(const isp_image *raw, const uint16_t coef[9], int shift,
                 isp_image *out);
void isp_dpc(const isp_image *raw, uint16_t thresh, isp_image *out);
void isp_blcwb(const isp_image *raw, uint16_t black, const uint16_t gain[3],
               isp_image *out, uint32_t sum[3]);
void isp_grayworld(const uint32_t sum[3], const uint16_t gain[3],
                   uint16_t next[3]);
void isp_chue_plane(const isp_image *raw, isp_image *plane);
void isp_chue(const isp_image *raw, isp_image rgb[3]);
void isp_stats(const isp_image *raw, uint32_t zone[16], uint32_t *focus);

#define ISP_CHUE_OFFSET 32768

#endif
