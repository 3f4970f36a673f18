#include "hexio.h"

#include <stdlib.h>
#include <string.h>

int hex_read(const char *path, uint64_t *word, int capacity)
{
    FILE *file = fopen(path, "r");
    char line[256];
    int count = 0;

    if (!file)
        return -1;
    while (fgets(line, sizeof line, file)) {
        char *text = line;
        char *end;

        while (*text == ' ' || *text == '\t')
            text++;
        if (text[0] == '/' || text[0] == '\n' || text[0] == '\r' || text[0] == 0)
            continue;
        if (count == capacity) {
            fclose(file);
            return -1;
        }
        word[count] = strtoull(text, &end, 16);
        if (end == text) {
            fclose(file);
            return -1;
        }
        count++;
    }
    fclose(file);
    return count;
}

int hex_write(const char *path, const uint64_t *word, int count, int digits,
              const char *note)
{
    FILE *file = fopen(path, "w");

    if (!file)
        return -1;
    for (int i = 0; i < count; i++)
        fprintf(file, "%0*llx\n", digits, (unsigned long long)word[i]);
    fprintf(file, "%s\n", note);
    return fclose(file);
}
