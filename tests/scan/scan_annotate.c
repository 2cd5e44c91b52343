/* ------------------------------------------------------------------------------
 * scan_annotate.c
 * Delay table annotation for a flat netlist in Icarus
 * ------------------------------------------------------------------------------ */

#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <vpi_user.h>

/* $sdf_annotate looks up every instance and port by a linear search of its
 * scope. On the flat netlist of about 100,000 cells it was still reading the
 * wires after 28 minutes. Here the cells are hashed once, and each line is
 * applied with the VPI calls that $sdf_annotate uses. */

/* ==============================================================================
 * Cell lookup
 * ============================================================================== */

struct cell {
    char      *name;
    vpiHandle  handle;
};

static struct cell *cells;
static size_t       cell_slots;

static size_t hash(const char *text)
{
    size_t value = 1469598103934665603u;
    for (; *text; text++)
        value = (value ^ (unsigned char)*text) * 1099511628211u;
    return value;
}

static void index_cells(vpiHandle scope)
{
    size_t count = 0;
    vpiHandle iterator = vpi_iterate(vpiModule, scope);
    if (iterator)
        while (vpi_scan(iterator))
            count++;

    cell_slots = 2;
    while (cell_slots < 2 * count + 2)
        cell_slots *= 2;
    cells = calloc(cell_slots, sizeof *cells);

    iterator = vpi_iterate(vpiModule, scope);
    vpiHandle module;
    if (iterator)
        while ((module = vpi_scan(iterator))) {
            const char *name = vpi_get_str(vpiName, module);
            size_t slot = hash(name) & (cell_slots - 1);
            while (cells[slot].name)
                slot = (slot + 1) & (cell_slots - 1);
            cells[slot].name = strdup(name);
            cells[slot].handle = module;
        }
}

static vpiHandle find_cell(const char *name)
{
    size_t slot = hash(name) & (cell_slots - 1);
    while (cells[slot].name) {
        if (strcmp(cells[slot].name, name) == 0)
            return cells[slot].handle;
        slot = (slot + 1) & (cell_slots - 1);
    }
    return NULL;
}

static vpiHandle find_port(vpiHandle module, const char *name, const char *bit)
{
    vpiHandle found = NULL;
    vpiHandle iterator = vpi_iterate(vpiPort, module);
    vpiHandle port;
    if (!iterator)
        return NULL;
    while ((port = vpi_scan(iterator)))
        if (!found && strcmp(vpi_get_str(vpiName, port), name) == 0)
            found = port;
    if (!found || strcmp(bit, "-") == 0)
        return found;

    /* One bit of a vector port of the top */
    int index = atoi(bit);
    vpiHandle bits = vpi_iterate(vpiBit, found);
    vpiHandle item;
    if (!bits)
        return NULL;
    while ((item = vpi_scan(bits)))
        if (vpi_get(vpiBit, item) == index) {
            vpi_free_object(bits);
            return item;
        }
    return NULL;
}

/* A pin of the table as cell.pin or cell.pin[bit] */
static const char *pin_text(char *text, size_t size, char **fields)
{
    if (strcmp(fields[2], "-") == 0)
        snprintf(text, size, "%s.%s", fields[0], fields[1]);
    else
        snprintf(text, size, "%s.%s[%s]", fields[0], fields[1], fields[2]);
    return text;
}

/* ==============================================================================
 * Delays
 * ============================================================================== */

/* Rise and fall, each as min and max, with "-" for a value not given */
static int read_values(char **fields, int pick_max, double *values, int *given)
{
    for (int transition = 0; transition < 2; transition++) {
        const char *text = fields[2 * transition + (pick_max ? 1 : 0)];
        given[transition] = strcmp(text, "-") != 0;
        values[transition] = given[transition] ? atof(text) : 0.0;
    }
    return given[0] || given[1];
}

static void put_delays(vpiHandle object, const double *values, const int *given)
{
    s_vpi_delay delays;
    s_vpi_time  times[12];
    memset(&delays, 0, sizeof delays);
    memset(times, 0, sizeof times);
    delays.da = times;
    delays.no_of_delays = 2;
    delays.time_type = vpiScaledRealTime;
    vpi_get_delays(object, &delays);
    for (int transition = 0; transition < 2; transition++) {
        times[transition].type = vpiScaledRealTime;
        if (given[transition])
            times[transition].real = values[transition];
    }
    vpi_put_delays(object, &delays);
}

static int put_path(vpiHandle cell, const char *source, const char *target,
                    const double *values, const int *given)
{
    int matched = 0;
    vpiHandle iterator = vpi_iterate(vpiModPath, cell);
    vpiHandle path;
    if (!iterator)
        return 0;
    while ((path = vpi_scan(iterator))) {
        vpiHandle in = vpi_handle(vpiExpr, vpi_handle(vpiModPathIn, path));
        vpiHandle out = vpi_handle(vpiExpr, vpi_handle(vpiModPathOut, path));
        if (strcmp(vpi_get_str(vpiName, in), source) != 0)
            continue;
        if (strcmp(vpi_get_str(vpiName, out), target) != 0)
            continue;
        put_delays(path, values, given);
        matched++;
    }
    return matched;
}

/* ==============================================================================
 * $scan_annotate(file, scope, corner) returns the entries that failed
 * ============================================================================== */

static PLI_INT32 annotate_size(PLI_BYTE8 *name)
{
    (void)name;
    return 32;
}

static PLI_INT32 annotate_call(PLI_BYTE8 *user_data)
{
    const char *name = "$scan_annotate";
    (void)user_data;
    vpiHandle call = vpi_handle(vpiSysTfCall, NULL);
    vpiHandle arguments = vpi_iterate(vpiArgument, call);
    vpiHandle file_argument = vpi_scan(arguments);
    vpiHandle scope = vpi_scan(arguments);
    vpiHandle corner_argument = vpi_scan(arguments);
    vpi_free_object(arguments);

    s_vpi_value value;
    value.format = vpiStringVal;
    vpi_get_value(file_argument, &value);
    char *path = strdup(value.value.str);
    vpi_get_value(corner_argument, &value);
    int pick_max = strcmp(value.value.str, "max") == 0;

    long failed = 0;
    long cells_found = 0, cells_missing = 0;
    long paths = 0, paths_unmatched = 0;
    long wires = 0, wires_failed = 0;

    FILE *stream = fopen(path, "r");
    if (!stream) {
        vpi_printf("%s: cannot open %s\n", name, path);
        failed = 1;
    } else {
        index_cells(scope);
        vpiHandle cell = NULL;
        char line[4096];
        while (fgets(line, sizeof line, stream)) {
            char *fields[12];
            int count = 0;
            for (char *token = strtok(line, " \t\n"); token && count < 12; token = strtok(NULL, " \t\n"))
                fields[count++] = token;
            if (count == 0 || fields[0][0] == '#')
                continue;

            double values[2];
            int given[2];
            if (strcmp(fields[0], "cell") == 0 && count == 2) {
                cell = find_cell(fields[1]);
                if (cell)
                    cells_found++;
                else {
                    cells_missing++;
                    if (cells_missing <= 5)
                        vpi_printf("%s: no cell %s\n", name, fields[1]);
                }
            } else if (strcmp(fields[0], "path") == 0 && count == 7) {
                if (!cell || !read_values(fields + 3, pick_max, values, given))
                    continue;
                if (put_path(cell, fields[1], fields[2], values, given))
                    paths++;
                else if (++paths_unmatched <= 5)
                    vpi_printf("%s: no model path %s to %s in %s (%s)\n", name, fields[1], fields[2],
                               vpi_get_str(vpiName, cell), vpi_get_str(vpiDefName, cell));
            } else if (strcmp(fields[0], "wire") == 0 && count == 11) {
                if (!read_values(fields + 7, pick_max, values, given))
                    continue;
                vpiHandle driver_cell = strcmp(fields[1], "-") == 0 ? scope : find_cell(fields[1]);
                vpiHandle driver = driver_cell ? find_port(driver_cell, fields[2], fields[3]) : NULL;
                vpiHandle load = NULL;
                if (strcmp(fields[6], "-") == 0) {
                    vpiHandle load_cell = find_cell(fields[4]);
                    load = load_cell ? find_port(load_cell, fields[5], "-") : NULL;
                } else {
                    /* Icarus puts a wire to a bus bit in front of another load of
                     * the driver. write_sdf.tcl leads each such bit through a
                     * scan_port_bit cell named after it, and the delay goes on
                     * the input of that cell instead. */
                    char lead_name[2048];
                    vpiHandle lead = find_cell(pin_text(lead_name, sizeof lead_name, fields + 4));
                    if (lead && strcmp(vpi_get_str(vpiDefName, lead), "scan_port_bit") == 0)
                        load = find_port(lead, "A", "-");
                }
                vpiHandle wire = driver && load ? vpi_handle_multi(vpiInterModPath, driver, load) : NULL;
                if (wire) {
                    put_delays(wire, values, given);
                    wires++;
                } else {
                    wires_failed++;
                    if (wires_failed <= 5) {
                        char driver_text[2048];
                        char load_text[2048];
                        vpi_printf("%s: no wire from %s to %s\n", name,
                                   pin_text(driver_text, sizeof driver_text, fields + 1),
                                   pin_text(load_text, sizeof load_text, fields + 4));
                    }
                }
            } else {
                vpi_printf("%s: cannot read line %s\n", name, fields[0]);
                failed++;
            }
        }
        fclose(stream);
        failed += cells_missing + wires_failed;
        vpi_printf("SCAN annotate: %ld cells, %ld paths, %ld wires (%s delays); "
                   "%ld cells not found, %ld paths without a model path, %ld wires not inserted\n",
                   cells_found, paths, wires, pick_max ? "max" : "min",
                   cells_missing, paths_unmatched, wires_failed);
    }
    free(path);

    value.format = vpiIntVal;
    value.value.integer = (PLI_INT32)failed;
    vpi_put_value(call, &value, NULL, vpiNoDelay);
    return 0;
}

static void register_annotate(void)
{
    s_vpi_systf_data data;
    memset(&data, 0, sizeof data);
    data.type = vpiSysFunc;
    data.sysfunctype = vpiSysFuncInt;
    data.tfname = "$scan_annotate";
    data.calltf = annotate_call;
    data.sizetf = annotate_size;
    vpi_register_systf(&data);
}

void (*vlog_startup_routines[])(void) = {
    register_annotate,
    NULL
};
